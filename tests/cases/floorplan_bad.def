VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57672 187920 ) ;
COMPONENTS 6 ;
    - u_stage_a_hi.u_ram fakeram_256x128 + FIRM ( 0 92880 ) N ;
    - u_stage_a_lo.u_ram fakeram_256x128 + FIRM ( 0 6480 ) FN ;
    - u_stage_b_hi.u_ram fakeram_256x128 + FIRM ( 40952 92880 ) N ;
    - u_stage_b_lo.u_ram fakeram_256x128 + FIRM ( 40952 6480 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 17280 50220 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 28000 50220 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 28836 120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 1212 187800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -120 ) ( 16 120 )
        + PLACED ( 1424 187800 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 30036 187800 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -120 ) ( 272 120 )
        + PLACED ( 2000 187800 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 187920 )
      NEW M6 288 + SHAPE STRIPE ( 0 3000 ) ( 57672 3000 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( flop_a CLK ) + USE SIGNAL ;
    - clk_ring ( PIN clk_ring ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
