VERSION 5.8 ;
MACRO rcm_slice
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
END rcm_slice
END LIBRARY
