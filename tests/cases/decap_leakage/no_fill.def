VERSION 5.8 ;
DESIGN decap_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
END COMPONENTS
END DESIGN
