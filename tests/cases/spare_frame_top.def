VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 392040 244080 ) ;
COMPONENTS 4 ;
    - u_lane0 rxu_lane + FIXED ( 10800 47488 ) N ;
    - u_lane2 rxu_lane + FIXED ( 237600 47488 ) FN ;
    - u_desc rxu_desc + FIXED ( 165456 47488 ) S ;
    - spare_01_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 195642 44550 ) FS ;
END COMPONENTS
END DESIGN
