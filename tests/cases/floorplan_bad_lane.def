# Lane floorplan that check_floorplan.py must reject: the west prefetch macro is turned
# by 90 degrees and join_valid sits on the north edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sju_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65016 130140 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 128790 FS DO 1160 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- u_rf_a.u_macro fakeregfile_128x64 + FIXED ( 1080 1080 ) W ;
- u_rf_b.u_macro fakeregfile_128x64 + FIXED ( 55350 1080 ) N ;
END COMPONENTS

PINS 4 ;
- rf_valid + NET rf_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 20016 0 ) N ;
- join_ready + NET join_ready + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 45000 0 ) N ;
- join_valid + NET join_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 0 ) + PLACED ( 44784 130140 ) N ;
- js_valid + NET js_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 0 ) + PLACED ( 10008 130140 ) N ;
END PINS

NETS 4 ;
- rf_valid ( PIN rf_valid ) + USE SIGNAL ;
- join_ready ( PIN join_ready ) + USE SIGNAL ;
- join_valid ( PIN join_valid ) + USE SIGNAL ;
- js_valid ( PIN js_valid ) + USE SIGNAL ;
END NETS

END DESIGN
