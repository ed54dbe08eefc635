# A test case of the hand-off LEF check, written by tests/cases/handoff_lef_cases.py; do not edit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rxu_top
  FOREIGN rxu_top 0 0 ;
  CLASS BLOCK ;
  SIZE 414.936 BY 259.200 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.456 258.960 207.480 ;
    END
  END clk
  PIN rtr0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.922 258.960 25.946 259.200 ;
    END
  END rtr0_valid
  PIN rtr0_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.108 258.960 31.132 259.200 ;
    END
  END rtr0_flit[0]
  PIN rtr0_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.295 258.960 36.319 259.200 ;
    END
  END rtr0_credit
  PIN rtr1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.116 258.960 59.140 259.200 ;
    END
  END rtr1_valid
  PIN rtr1_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.303 258.960 64.327 259.200 ;
    END
  END rtr1_flit[0]
  PIN rtr1_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.490 258.960 69.514 259.200 ;
    END
  END rtr1_credit
  PIN rtr2_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.311 258.960 92.335 259.200 ;
    END
  END rtr2_valid
  PIN rtr2_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.498 258.960 97.522 259.200 ;
    END
  END rtr2_flit[0]
  PIN rtr2_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.685 258.960 102.709 259.200 ;
    END
  END rtr2_credit
  PIN rtr3_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.506 258.960 125.530 259.200 ;
    END
  END rtr3_valid
  PIN rtr3_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.693 258.960 130.717 259.200 ;
    END
  END rtr3_flit[0]
  PIN rtr3_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.880 258.960 135.904 259.200 ;
    END
  END rtr3_credit
  PIN rtr_cmsg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.888 258.960 163.912 259.200 ;
    END
  END rtr_cmsg_valid
  PIN spm0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.747 0.000 137.771 0.240 ;
    END
  END spm0_valid
  PIN spm1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.220 0.000 184.244 0.240 ;
    END
  END spm1_valid
  PIN spm2_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.692 0.000 230.716 0.240 ;
    END
  END spm2_valid
  PIN spm3_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  277.165 0.000 277.189 0.240 ;
    END
  END spm3_valid
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 190.681 0.240 190.713 ;
    END
  END clk_ring
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 199.938 0.240 199.970 ;
    END
  END rst_ring_n
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 209.195 0.240 209.227 ;
    END
  END ring_in_valid
  PIN ring_in_frame[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 218.453 0.240 218.485 ;
    END
  END ring_in_frame[0]
  PIN ring_out_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 227.710 0.240 227.742 ;
    END
  END ring_out_valid
  PIN ring_out_frame[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 236.967 0.240 236.999 ;
    END
  END ring_out_frame[0]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 160.688 0.240 160.720 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 165.872 0.240 165.904 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 171.056 0.240 171.088 ;
    END
  END test_mode
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 58.736 0.240 58.768 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 104.528 0.240 104.560 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  100.000 0.000 100.544 259.200 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  101.000 0.000 101.544 259.200 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 414.936 259.200 ;
    LAYER M2 ;
     RECT  0.000 0.000 414.936 259.200 ;
    LAYER M3 ;
     RECT  0.000 0.000 414.936 259.200 ;
    LAYER M4 ;
     RECT  0.000 0.000 414.936 259.200 ;
  END
END rxu_top
END LIBRARY
