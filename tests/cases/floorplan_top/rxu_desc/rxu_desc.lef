VERSION 5.8 ;
MACRO rxu_desc
  CLASS BLOCK ;
  SIZE 84.024 BY 133.92 ;
END rxu_desc
END LIBRARY
