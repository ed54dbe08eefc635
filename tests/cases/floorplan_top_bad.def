VERSION 5.8 ;
# A top outline of 1.85:1 with a 25.5 um channel between u_desc and u_lane2, for the outline and channel checks
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 260000 ) ;
COMPONENTS 5 ;
- u_lane0 rxu_lane + FIXED ( 10800 64768 ) N ;
- u_lane1 rxu_lane + FIXED ( 88128 64768 ) N ;
- u_desc rxu_desc + FIXED ( 165456 99328 ) N ;
- u_lane2 rxu_lane + FIXED ( 275000 64768 ) FN ;
- u_lane3 rxu_lane + FIXED ( 352328 64768 ) FN ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -120 ) ( 16 120 )
        + PLACED ( 240016 259880 ) S ;
END PINS
END DESIGN
