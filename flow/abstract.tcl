# Lane views for the top: the abstract (VIEW=lef) or the timing model of one corner (VIEW=lib)
set_thread_count $::env(THREADS)
set block_name sju_lane

if {$::env(VIEW) eq "lef"} {
  read_db $::env(LEVEL_DIR)/5_place.odb
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/$block_name.lef
  exit
}

# One corner a session: with several loaded, every model gets the slow clock-to-output.
set corner $::env(CORNER)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/5_place.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The model would count the clock port's driving cell into every arc, so the constraints
# are read without set_driving_cell (the lane's SDC leaves it out when lane_views is set).
set ::lane_views 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(LEVEL_DIR)/views_$corner.sdc
set handle [open $::env(LEVEL_DIR)/views_$corner.sdc]
if {[string match *set_driving_cell* [read $handle]]} {
  error "the constraints still set a driving cell"
}
close $handle
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name ${block_name}_$corner $::env(LEVEL_DIR)/${block_name}_$corner.lib
