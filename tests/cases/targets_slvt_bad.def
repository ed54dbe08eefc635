VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 8 ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 162 0 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 324 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 1998 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 0 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2214 0 ) N ;
END COMPONENTS
END DESIGN
