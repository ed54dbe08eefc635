VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 7 ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 216 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 594 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2054 0 ) N ;
END COMPONENTS
END DESIGN
