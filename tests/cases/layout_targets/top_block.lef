VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 20.000 ;
END case_block

END LIBRARY
