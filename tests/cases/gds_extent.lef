VERSION 5.8 ;
MACRO extent_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 20.000 ;
END extent_case
END LIBRARY
