# Top that check_targets.py must reject: a 2:1 outline, a 15 um channel west of lane 0,
# join1 west of join0, join0's bit 1 west of bit 0, and one SLVT hold buffer of two cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sju ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 150000 ) ;

COMPONENTS 10 ;
- u_lane0 sju_lane + FIXED ( 15000 10800 ) N ;
- u_lane1 sju_lane + FIXED ( 69000 10800 ) N ;
- u_lane2 sju_lane + FIXED ( 195000 10800 ) N ;
- u_lane3 sju_lane + FIXED ( 249000 10800 ) N ;
- u_return_buffer.g_lane_0.u_macro fakeram7_64x256 + FIXED ( 124000 10800 ) FN ;
- u_return_buffer.g_lane_1.u_macro fakeram7_64x256 + FIXED ( 124000 57600 ) FN ;
- u_return_buffer.g_lane_2.u_macro fakeram7_64x256 + FIXED ( 157250 10800 ) N ;
- u_return_buffer.g_lane_3.u_macro fakeram7_64x256 + FIXED ( 157250 57600 ) N ;
- hold7 BUFx2_ASAP7_75t_SL + PLACED ( 140000 120000 ) N ;
- u_fetch.issue_reg SDFHx1_ASAP7_75t_R + PLACED ( 142000 120000 ) N ;
END COMPONENTS

PINS 4 ;
- join0_data[0] + NET join0_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 40000 0 ) N ;
- join0_data[1] + NET join0_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 30000 0 ) N ;
- join0_valid + NET join0_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 45000 0 ) N ;
- join1_data[0] + NET join1_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 20000 0 ) N ;
END PINS

NETS 4 ;
- join0_data[0] ( PIN join0_data[0] ) + USE SIGNAL ;
- join0_data[1] ( PIN join0_data[1] ) + USE SIGNAL ;
- join0_valid ( PIN join0_valid ) + USE SIGNAL ;
- join1_data[0] ( PIN join1_data[0] ) + USE SIGNAL ;
END NETS

END DESIGN
