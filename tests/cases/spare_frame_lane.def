VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66312 187920 ) ;
COMPONENTS 2 ;
    - spare_05_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 43956 48600 ) N ;
    - spare_05_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 45306 48870 ) FS ;
END COMPONENTS
END DESIGN
