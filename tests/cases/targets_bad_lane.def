# Lane that check_targets.py must reject: 7% utilization, three SLVT cells in five,
# and two hold buffers that are a fifth of the cell area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sju_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65016 130140 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 128790 FS DO 1160 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
- u_rf_a.u_macro fakeregfile_128x64 + FIXED ( 1080 1080 ) FN ;
- u_rf_b.u_macro fakeregfile_128x64 + FIXED ( 55350 1080 ) N ;
- hold1 BUFx2_ASAP7_75t_SL + PLACED ( 20016 1080 ) N ;
- hold2 BUFx2_ASAP7_75t_SL + PLACED ( 20520 1080 ) N ;
- u_tree.u_node_0 INVx1_ASAP7_75t_SL + PLACED ( 21024 1080 ) N ;
- u_output.valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 22032 1080 ) N ;
- u_scan.lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 24030 1080 ) N ;
END COMPONENTS

END DESIGN
