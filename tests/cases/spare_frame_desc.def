VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxu_desc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 61128 187920 ) ;
COMPONENTS 1 ;
    - spare_02_tie_high_1 TIEHIx1_ASAP7_75t_R + PLACED ( 1000 2000 ) FN ;
END COMPONENTS
END DESIGN
