VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tap_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - g_tap\[0\].u_pipe.valid_p1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - hold12 BUFx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1080 2160 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
