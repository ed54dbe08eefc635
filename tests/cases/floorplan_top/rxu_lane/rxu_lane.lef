VERSION 5.8 ;
MACRO rxu_lane
  CLASS BLOCK ;
  SIZE 66.312 BY 187.92 ;
END rxu_lane
END LIBRARY
