// Test-mode bypass multiplexer built from fixed kit cells, in1 when select is high.
module nme_testmux (
  input  logic select,
  input  logic in0,
  input  logic in1,
  output logic out
);

  logic select_n;

  // Fixed cells keep the functional input and the bypass apart, so with the
  // select tied low no path from in1 survives in the netlist.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (in1),
    .A2 (select),
    .B1 (in0),
    .B2 (select_n),
    .Y  (out)
  );

endmodule
