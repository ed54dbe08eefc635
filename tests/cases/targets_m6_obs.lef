VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO rxu_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 23.04 BY 23.04 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 0.984 0.24 1.016 ;
    END
  END clk
  OBS
    LAYER M5 ;
      RECT 0.5 0.5 22.5 22.5 ;
    LAYER M6 ;
      RECT 0.5 6.4 22.5 12.8 ;
      RECT 0.5 16.9 22.5 22.5 ;
  END
END rxu_lane

END LIBRARY
