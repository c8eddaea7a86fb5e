// Clock multiplexer built from fixed kit cells, clk1 when select is high.
module nme_clkmux (
  input  logic select,
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  logic select_n;

  // The kit has no clock mux cell. The select is static in each mode, so an
  // AND-OR gate passes either clock without a glitch.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
