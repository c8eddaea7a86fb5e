// One tap pipeline whose read data is unknown in every cycle that does not follow one of its reads.
module pipe_unknown_reads
  import nme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        tap_valid,
  input  logic [DIFF_W-1:0]           tap_diff,
  input  logic [KEY_W-1:0]            tap_key,
  input  logic [SHIFTS-1:0]           shift_select,
  input  logic [SHIFTS-1:0]           low_mask,
  input  logic [COUNT_W-1:0]          min_count,
  input  logic [CLASSES-1:0]          learn_en,
  input  logic [CLASSES-1:0]          detect_en,
  input  logic [CLASSES*THR_SQ_W-1:0] thr_sq,
  input  logic [MAP_W-1:0]            read_value,
  output logic                        flag,
  output logic                        busy,
  output logic                        rd_en,
  output logic [BIN_W-1:0]            rd_addr,
  output logic                        wr_en,
  output logic [BIN_W-1:0]            wr_addr,
  output logic [MAP_W-1:0]            wr_data
);
  logic read_q;
  logic [MAP_W-1:0] rd_data;

  always_ff @(posedge clk)
    read_q <= rd_en;

  assign rd_data = read_q ? read_value : {MAP_W{1'bx}};

  tap_pipe u_pipe (.clk, .rst_n, .scan_en(1'b0), .tap_valid, .tap_diff, .tap_key, .flag, .busy,
    .shift_select, .low_mask, .min_count, .learn_en, .detect_en, .thr_sq,
    .rd_en, .rd_addr, .rd_data, .wr_en, .wr_addr, .wr_data);
endmodule
