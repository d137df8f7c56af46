# Slow-corner libraries and the previous stage's database
set_thread_count $::env(THREADS)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

foreach lib [concat $::env(LIB_FILES_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(LANE_LIB)]} {
  read_liberty $::env(LANE_LIB)
}

read_db $::env(LEVEL_DIR)/$::env(INPUT_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
