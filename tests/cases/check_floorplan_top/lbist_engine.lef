VERSION 5.8 ;
MACRO lbist_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1380 BY 485 ;
END lbist_engine
END LIBRARY
