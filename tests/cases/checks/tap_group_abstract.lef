VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tap_group
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tap_group 0 0 ;
  SIZE 80.406 BY 96.12 ;
END tap_group

END LIBRARY
