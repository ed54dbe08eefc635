VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE coreSite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coreSite

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.350 BY 0.270 ;
  SITE coreSite ;
END SDFHx1_ASAP7_75t_R

MACRO TIEHIx1_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.162 BY 0.270 ;
  SITE coreSite ;
END TIEHIx1_ASAP7_75t_R

MACRO rxu_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 66.312 BY 187.920 ;
END rxu_lane

MACRO rxu_desc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 61.128 BY 187.920 ;
END rxu_desc

END LIBRARY
