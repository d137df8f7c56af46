# Slow and fast libraries and the previous stage's database. From the clock tree on the
# flow repairs hold at the fast corner too, where sign-off judges it.
set_thread_count $::env(THREADS)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

define_corners slow fast
foreach {corner libs lane_lib} [list slow $::env(LIB_FILES_SS) LANE_LIB fast $::env(LIB_FILES_FF) LANE_LIB_FF] {
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
  if {[info exists ::env($lane_lib)]} {
    read_liberty -corner $corner $::env($lane_lib)
  }
}

read_db $::env(LEVEL_DIR)/$::env(INPUT_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
