VERSION 5.8 ;
DESIGN extent_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 20000 ) ;
END DESIGN
