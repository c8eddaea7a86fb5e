// Stitched netlist whose second chain ends on the stage after an asynchronously cleared flop.
module scan_case (clk,
    rst_n,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire high;
 wire async_qn;
 wire async_q;
 wire a0_qn;
 wire a1_qn;
 wire b0_qn;
 wire stage_qn;

 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 TIEHIx1_ASAP7_75t_L tie_high (.H(high));
 DFFASRHQNx1_ASAP7_75t_L u_async (.CLK(clk),
    .D(high),
    .RESETN(rst_n),
    .SETN(high),
    .QN(async_qn));
 INVx1_ASAP7_75t_L u_async_inv (.A(async_qn),
    .Y(async_q));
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
 SDFHx1_ASAP7_75t_L b0 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0_qn));
 SDFHx1_ASAP7_75t_L u_stage1 (.CLK(clk),
    .D(async_q),
    .SE(scan_en),
    .SI(b0_qn),
    .QN(stage_qn));
 assign scan_out[0] = a1_qn;
 assign scan_out[1] = stage_qn;
endmodule
