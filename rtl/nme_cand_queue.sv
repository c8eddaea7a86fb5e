// Candidate queue of 256 records in two RAMs, read ahead into a three-entry output stage.
module nme_cand_queue
  import nme_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                early_rst_n,  // falls one edge ahead of rst_n
  input  logic                scan_en,
  input  logic                rec_valid,
  input  logic [RECORD_W-1:0] rec_data,
  input  logic                drops_clear,
  input  logic                cand_ready,
  output logic                cand_valid,
  output logic [RECORD_W-1:0] cand_data,
  output logic [DROPS_W-1:0]  drops
);

  // Record n sits in RAM n % 2 at word (n / 2) % 128, so a slot number
  // carries the bank in bit 0 and the word above it.
  localparam int SLOT_W = 8;
  localparam int STAGES = 3;

  logic [SLOT_W-1:0]   write_slot_q;
  logic [SLOT_W-1:0]   read_slot_q;
  logic [SLOT_W:0]     held_q;      // records held, output stage included
  logic [SLOT_W:0]     stored_q;    // records in the RAMs not yet read
  logic                fetch_q;     // read data arrives on this edge
  logic                fetch_bank_q;
  logic [STAGES-1:0]   stage_valid_q;
  logic [RECORD_W-1:0] stage0_q;
  logic [RECORD_W-1:0] stage1_q;
  logic [RECORD_W-1:0] stage2_q;

  logic                leave;
  logic                full;
  logic                write;
  logic                drop;
  logic                fetch;
  logic                write_even;
  logic                write_odd;
  logic                fetch_even;
  logic                fetch_odd;
  logic [RECORD_W-1:0] even_data;
  logic [RECORD_W-1:0] odd_data;
  logic [RECORD_W-1:0] fetched;
  logic [STAGES-1:0]   kept_valid;
  logic [STAGES-1:0]   free_slot;
  logic [STAGES-1:0]   stage_valid_next;
  logic [RECORD_W-1:0] kept0;
  logic [RECORD_W-1:0] kept1;
  logic                stage_load;
  logic                stage_clk;

  // WRITE SIDE
  assign leave = stage_valid_q[0] & cand_ready;
  assign full = held_q[SLOT_W];
  assign write = rec_valid & (~full | leave);
  assign drop = rec_valid & full & ~leave;
  assign write_even = write & ~write_slot_q[0];
  assign write_odd = write & write_slot_q[0];

  // READ SIDE
  // A read is issued only when the stage has room even if nothing leaves,
  // so cand_ready stays out of the RAM read enables.
  assign fetch = (stored_q != '0) & ~stage_valid_q[2] & ~(stage_valid_q[1] & fetch_q);
  assign fetch_even = fetch & ~read_slot_q[0];
  assign fetch_odd = fetch & read_slot_q[0];

  // RAMS
  nme_ram_128x64 u_ram_even (
    .clk     (clk),
    .test_enable (scan_en),
    .rd_en   (fetch_even),
    .rd_addr (read_slot_q[SLOT_W-1:1]),
    .rd_data (even_data),
    .wr_en   (write_even),
    .wr_addr (write_slot_q[SLOT_W-1:1]),
    .wr_data (rec_data),
    .wr_mask ({RECORD_W{1'b1}})
  );

  nme_ram_128x64 u_ram_odd (
    .clk     (clk),
    .test_enable (scan_en),
    .rd_en   (fetch_odd),
    .rd_addr (read_slot_q[SLOT_W-1:1]),
    .rd_data (odd_data),
    .wr_en   (write_odd),
    .wr_addr (write_slot_q[SLOT_W-1:1]),
    .wr_data (rec_data),
    .wr_mask ({RECORD_W{1'b1}})
  );

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= '0;
      read_slot_q <= '0;
      held_q <= '0;
      stored_q <= '0;
      fetch_q <= 1'b0;
      fetch_bank_q <= 1'b0;
    end else begin
      write_slot_q <= write_slot_q + SLOT_W'(write);
      read_slot_q <= read_slot_q + SLOT_W'(fetch);
      held_q <= held_q + (SLOT_W+1)'(write) - (SLOT_W+1)'(leave);
      stored_q <= stored_q + (SLOT_W+1)'(write) - (SLOT_W+1)'(fetch);
      fetch_q <= fetch;
      fetch_bank_q <= read_slot_q[0];
    end
  end

  // OUTPUT STAGE
  // Entries stay packed toward stage 0. A leaving record shifts the rest
  // down, and arriving read data fills the first free entry.
  assign fetched = fetch_bank_q ? odd_data : even_data;
  assign kept_valid = leave ? {1'b0, stage_valid_q[STAGES-1:1]} : stage_valid_q;
  assign kept0 = leave ? stage1_q : stage0_q;
  assign kept1 = leave ? stage2_q : stage1_q;
  assign free_slot = {kept_valid[1], kept_valid[0] & ~kept_valid[1], ~kept_valid[0]};
  assign stage_valid_next = kept_valid | (fetch_q ? free_slot : '0);

  // The output stage is emptied one edge ahead of the rest, so no record
  // leaves on the edge that clears the queue.
  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= stage_valid_next;
    end
  end

  // The data entries change only when a record leaves or arrives.
  assign stage_load = leave | fetch_q;

  nme_icg u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage0_q <= kept_valid[0] ? kept0 : fetched;
    stage1_q <= kept_valid[1] ? kept1 : fetched;
    stage2_q <= kept_valid[2] ? stage2_q : fetched;
  end

  assign cand_valid = stage_valid_q[0];
  assign cand_data = stage0_q;

  // DROP COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n || drops_clear) begin
      drops <= '0;
    end else if (drop && !(&drops)) begin
      drops <= drops + 1'b1;
    end
  end

endmodule
