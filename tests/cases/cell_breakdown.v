module tap_group(clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  INVx1_ASAP7_75t_L _101_ (
    .A(d),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \g_tap[0].u_pipe.valid_p1$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(q)
  );
endmodule
