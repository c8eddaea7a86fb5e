// Configuration held at the partition boundary while the engine runs.
module group_cfg
  import nme_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,

  // BOUNDARY INPUTS
  input  logic                        cfg_load,
  input  logic [K_W-1:0]              cfg_k_minus1,
  input  logic [COUNT_W-1:0]          cfg_min_count,
  input  logic [CLASSES-1:0]          cfg_learn_en,
  input  logic [CLASSES-1:0]          cfg_detect_en,
  input  logic [CLASSES*THR_SQ_W-1:0] cfg_thr_sq,

  // HELD COPY
  output logic [SHIFTS-1:0]           shift_select,   // one-hot, bit k - 1
  output logic [SHIFTS-1:0]           low_mask,       // low k bits set
  output logic [COUNT_W-1:0]          min_count,
  output logic [CLASSES-1:0]          learn_en,
  output logic [CLASSES-1:0]          detect_en,
  output logic [CLASSES*THR_SQ_W-1:0] thr_sq
);

  logic                  load_clk;
  logic [SHIFTS-1:1]     low_mask_held;      // bit 0 is set for every k

  nme_icg u_load_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // The held copy has no reset, because a clk reset must keep it. The weight
  // is held decoded, which takes the decode out of the update loops.
  always_ff @(posedge load_clk) begin
    shift_select <= SHIFTS'(1) << cfg_k_minus1;
    low_mask_held <= ~((SHIFTS-1)'('1) << cfg_k_minus1);
    min_count <= cfg_min_count;
    learn_en <= cfg_learn_en;
    detect_en <= cfg_detect_en;
    thr_sq <= cfg_thr_sq;
  end

  assign low_mask = {low_mask_held, 1'b1};

endmodule
