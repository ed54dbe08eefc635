VERSION 5.8 ;
MACRO rxu_desc
  CLASS BLOCK ;
  SIZE 59.832 BY 187.92 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 30.9 187.7 30.95 187.92 ;
    END
  END clk
  OBS
    LAYER M6 ;
     RECT 0 0 59.832 10.0 ;
    LAYER RVTN ;
     RECT 1.0 1.0 2.0 2.0 ;
  END
END rxu_desc
END LIBRARY
