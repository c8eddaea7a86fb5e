VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN torus_nme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 256284 256500 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4706 BY 1 STEP 54 0 ;
ROW ROW_941 asap7sc7p5t 1080 255150 FS DO 4706 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_group0 tap_group + FIXED ( 42576 159300 ) N ;
    - u_group1 tap_group + FIXED ( 133152 159300 ) N ;
    - u_group2 tap_group + FIXED ( 42576 1080 ) N ;
    - u_group3 tap_group + FIXED ( 133152 1080 ) FS ;
    - u_cand_queue.u_ram_even.u_macro fakeregfile_128x64 + FIXED ( 246844 91296 ) N ;
    - u_cand_queue.u_ram_odd.u_macro fakeregfile_128x64 + FIXED ( 246844 129360 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
SPECIALNETS 0 ;
END SPECIALNETS
END DESIGN
