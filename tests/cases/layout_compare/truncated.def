VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
    - u_spine.stage_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12000 3000 ) N ;
    - u_binkey0.key_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 15000 3000 ) N ;
END COMPONENTS
PINS 1 ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 5000 ) N ;
END PINS
NETS 2 ;
    - pix_valid ( PIN pix_valid ) ( u_spine.stage_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M4 ( 0 5000 ) ( 12000 * ) M4_M3
      NEW M3 ( 12000 5000 ) ( * 3000 ) ;
    - spine_out ( u_spine.stage_q\[0\]$_DFF_P_ QN ) ( u_binkey0.key_q$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 12000 3000 ) ( 15000 * ) ;
END DESIGN
