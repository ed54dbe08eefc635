VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 23040 23040 ) ;
TRACKS Y 16 DO 360 STEP 64 LAYER M6 ;
COMPONENTS 1 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -16 ) ( 120 16 )
        + PLACED ( 120 1000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 22900 480 ) N
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 22900 12000 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M6 RECT ( 0 1920 ) ( 23040 5760 ) ;
    - LAYER M6 RECT ( 0 13440 ) ( 23040 17280 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 480 ) ( 23040 480 )
      NEW M6 288 + SHAPE STRIPE ( 0 15000 ) ( 23040 15000 )
      NEW M5 0 + SHAPE STRIPE ( 5400 480 ) via5_6_120_288_1_2_58_322 ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( u_inv A ) + USE SIGNAL
      + ROUTED M6 ( 120 1000 ) ( 5100 * )
      NEW M5 ( 5100 1000 ) ( * 7000 )
      NEW M5 ( 5100 7000 ) VIA56
      NEW M6 ( 5100 7000 ) ( 9000 * )
      NEW M6 ( 9000 7000 ) RECT ( -20 -16 20 16 ) ;
END NETS
END DESIGN
