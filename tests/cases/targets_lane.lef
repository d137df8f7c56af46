# Outline of a lane for the top-level target cases, with no pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sju_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50.004 BY 130.140 ;
END sju_lane

END LIBRARY
