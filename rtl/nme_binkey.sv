// Bin keys and differences for the taps of one group.
module nme_binkey
  import nme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                cfg_load,
  input  logic [PIX_W*GRAY_THRESHOLDS-1:0]    cfg_gray_thr,
  input  logic                                share_valid,
  input  logic [PIX_W*TAPS_PER_GROUP-1:0]     share_test,
  input  logic [PIX_W*TAPS_PER_GROUP-1:0]     share_ref,
  input  logic [CLASS_W*TAPS_PER_GROUP-1:0]   share_class,
  output logic                                tap_valid,
  output logic [DIFF_W*TAPS_PER_GROUP-1:0]    tap_diff,
  output logic [KEY_W*TAPS_PER_GROUP-1:0]     tap_key
);

  logic                                              hold_clk;
  logic [GRAY_THRESHOLDS-1:0][PIX_W-1:0]             threshold_q;
  logic [TAPS_PER_GROUP-1:0][LEVEL_W-1:0]            level;
  logic [TAPS_PER_GROUP-1:0][DIFF_W-1:0]             diff;
  logic [TAPS_PER_GROUP-1:0][KEY_W-1:0]              key;

  // HELD THRESHOLDS
  nme_icg u_hold_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    threshold_q <= cfg_gray_thr;
  end

  // LEVEL, KEY AND DIFFERENCE
  always_comb begin
    for (int t = 0; t < TAPS_PER_GROUP; t++) begin
      level[t] = '0;
      for (int i = 0; i < GRAY_THRESHOLDS; i++) begin
        level[t] = level[t] + LEVEL_W'(share_ref[t*PIX_W +: PIX_W] >= threshold_q[i]);
      end
      key[t] = {share_class[t*CLASS_W +: CLASS_W], level[t]};
      diff[t] = {1'b0, share_test[t*PIX_W +: PIX_W]} - {1'b0, share_ref[t*PIX_W +: PIX_W]};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= share_valid;
    end
  end

  always_ff @(posedge clk) begin
    tap_diff <= diff;
    tap_key <= key;
  end

endmodule
