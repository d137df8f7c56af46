# Views of the routed top for the accelerator: the abstract (VIEW=lef) or the timing model of one corner (VIEW=lib)
set_thread_count $::env(THREADS)
set output $::env(OUTPUT)

if {$::env(VIEW) eq "lef"} {
  read_db $::env(LEVEL_DIR)/9_final.odb
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# One corner a session, with the lanes' model of the same corner
set corner $::env(CORNER)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS) $::env(LANE_LIB)] {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/9_final.odb
read_spef $::env(LEVEL_DIR)/9_final.spef

# The hand-off constraints of the functional mode at this corner, without their input
# drivers, because write_timing_model would count the clock port's driver into every arc.
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] "\n"]
close $handle
set undriven $output.sdc
set handle [open $undriven w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $handle $line
  }
}
close $handle
read_sdc $undriven
file delete $undriven

# mbist_en is a constant of each mode, which the constraints hold. The model keeps its arcs
# all the same, so that the accelerator times the path from whatever register drives it.
unset_case_analysis [get_ports mbist_en]

write_timing_model -library_name sju_$corner $output
