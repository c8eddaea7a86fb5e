VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN torus_nme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 402894 162540 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 N DO 7400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 160110 FS DO 7400 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
- u_group0 tap_group + FIXED ( 1080 64260 ) N ;
- u_group1 tap_group + FIXED ( 91486 64260 ) N ;
- u_group2 tap_group + FIXED ( 191892 64260 ) N ;
- u_group3 tap_group + FIXED ( 282298 64260 ) N ;
- u_cand_queue.u_ram_even.u_macro fakeregfile_128x64 + FIXED ( 390000 1080 ) N ;
- u_cand_queue.u_ram_odd.u_macro fakeregfile_128x64 + FIXED ( 390000 34680 ) N ;
- slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 100000 1080 ) N ;
- slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 101080 1080 ) N ;
- slvt_2 INVx1_ASAP7_75t_SL + PLACED ( 102160 1080 ) N ;
- slvt_3 INVx1_ASAP7_75t_SL + PLACED ( 103240 1080 ) N ;
- slvt_4 INVx1_ASAP7_75t_SL + PLACED ( 104320 1080 ) N ;
- slvt_5 INVx1_ASAP7_75t_SL + PLACED ( 105400 1080 ) N ;
- slvt_6 INVx1_ASAP7_75t_SL + PLACED ( 106480 1080 ) N ;
- slvt_7 INVx1_ASAP7_75t_SL + PLACED ( 107560 1080 ) N ;
- slvt_8 INVx1_ASAP7_75t_SL + PLACED ( 108640 1080 ) N ;
- slvt_9 INVx1_ASAP7_75t_SL + PLACED ( 109720 1080 ) N ;
- lvt_0 INVx1_ASAP7_75t_L + PLACED ( 200000 1080 ) N ;
- lvt_1 INVx1_ASAP7_75t_L + PLACED ( 201080 1080 ) N ;
- lvt_2 INVx1_ASAP7_75t_L + PLACED ( 202160 1080 ) N ;
- lvt_3 INVx1_ASAP7_75t_L + PLACED ( 203240 1080 ) N ;
- lvt_4 INVx1_ASAP7_75t_L + PLACED ( 204320 1080 ) N ;
END COMPONENTS
END DESIGN
