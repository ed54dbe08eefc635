VERSION 5.8 ;
DESIGN decap_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - FILLER_0_1 DECAPx4_ASAP7_75t_SL + SOURCE DIST + PLACED ( 270 0 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 810 0 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 0 ) N ;
END COMPONENTS
END DESIGN
