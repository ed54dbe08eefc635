VERSION 5.8 ;
DESIGN extent_case ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
