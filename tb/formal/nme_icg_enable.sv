// Clock gate stand-in for proofs, in which the gated registers are rewritten as enable registers on clk.
module nme_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
