module tap_group (clk,
    cfg_load,
    flag_tap);
 input clk;
 input cfg_load;
 output flag_tap;

 wire n1;
 wire q;

 NAND2xp33_ASAP7_75t_L _1_ (.A(cfg_load),
    .B(q),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_L \u_cfg.thr_sq[0]$_DFF_P_  (.CLK(clk),
    .D(n1),
    .QN(q));
 INVx1_ASAP7_75t_L _2_ (.A(q),
    .Y(flag_tap));
endmodule
