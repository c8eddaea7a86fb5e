VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tap_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 28188 74250 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 482 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 1080 72900 N DO 482 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - g_tap\[0\].u_map.u_macro fakeregfile_128x64 + FIXED ( 1080 1350 ) FN ;
    - g_tap\[1\].u_map.u_macro fakeregfile_128x64 + FIXED ( 1080 39420 ) N ;
    - g_tap\[2\].u_map.u_macro fakeregfile_128x64 + FIXED ( 18748 1350 ) N ;
    - g_tap\[3\].u_map.u_macro fakeregfile_128x64 + FIXED ( 18748 39420 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 11700 20250 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 12420 20250 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 13140 20250 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 13860 20250 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -13014 -144 ) ( 13014 144 )
        + FIXED ( 14094 30000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -13014 -144 ) ( 13014 144 )
        + FIXED ( 14094 35400 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12012 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13020 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14028 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15036 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12492 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13500 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14508 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15516 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 30000 ) ( 27108 30000 ) ;
    - VSS ( * VSS )
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 35400 ) ( 27108 35400 ) ;
END SPECIALNETS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_0 QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_1 QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop_2 QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( flop_3 QN ) + USE SIGNAL ;
END NETS
END DESIGN
