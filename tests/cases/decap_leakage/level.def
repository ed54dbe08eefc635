VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - FILLER_0_1 DECAPx4_ASAP7_75t_SL + SOURCE DIST + PLACED ( 270 0 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R
      + SOURCE DIST + PLACED ( 810 0 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 0 ) N ;
    - FILLER_1_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 270 ) FS ;
END COMPONENTS
END DESIGN
