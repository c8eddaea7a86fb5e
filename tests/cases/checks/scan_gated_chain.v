// Stitched netlist whose second chain is clocked through a gate that shift mode leaves closed.
module scan_case (clk,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire gated_clk;
 wire a0_qn;
 wire a1_qn;
 wire a2_qn;
 wire b0_qn;
 wire b1_qn;
 wire b2_qn;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 ICGx1_ASAP7_75t_L gate (.CLK(clk),
    .ENA(low),
    .SE(low),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L a0 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0_qn));
 SDFHx1_ASAP7_75t_L a1 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(a0_qn),
    .QN(a1_qn));
 SDFHx1_ASAP7_75t_L a2 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(a1_qn),
    .QN(a2_qn));
 SDFHx1_ASAP7_75t_L b0 (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0_qn));
 SDFHx1_ASAP7_75t_L b1 (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(b0_qn),
    .QN(b1_qn));
 SDFHx1_ASAP7_75t_L b2 (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(b1_qn),
    .QN(b2_qn));
 BUFx2_ASAP7_75t_L out0 (.A(a2_qn),
    .Y(scan_out[0]));
 assign scan_out[1] = b2_qn;
endmodule
