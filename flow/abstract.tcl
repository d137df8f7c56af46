# Lane views for the top: the abstract (VIEW=lef) or the timing model of one corner (VIEW=lib)
set_thread_count $::env(THREADS)
set block_name sju_lane
set output_dir $::env(VIEW_DIR)

if {$::env(VIEW) eq "lef"} {
  read_db $::env(LEVEL_DIR)/$::env(INPUT_DB)
  write_abstract_lef -bloat_occupied_layers $output_dir/$block_name.lef

  # The obstructions cover the whole block on every layer. The occupied area grows with
  # routing, and the top, placed from the placed lane's abstract, must see the routed
  # lane's.
  set path $output_dir/$block_name.lef
  set handle [open $path]
  set text [read $handle]
  close $handle
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set whole [format "RECT  0 0 %g %g ;" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "no OBS section in $path"
  }
  set obstructions [regsub -all {RECT\s+[-0-9.e]+ [-0-9.e]+ [-0-9.e]+ [-0-9.e]+ ;} [string range $text $start end] $whole]
  set handle [open $path w]
  puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $handle
  exit
}

# One corner a session: with several loaded, every model gets the slow clock-to-output.
set corner $::env(CORNER)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/$::env(INPUT_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The model would count the clock port's driving cell into every arc, so the constraints
# are read without set_driving_cell (the lane's SDC leaves it out when lane_views is set).
# The scan enable stays free, so that the model has the shift paths as well, which the
# top times in shift mode.
set ::lane_views 1
set ::flow_scan_free 1
if {[info exists ::env(SPEF_FILE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# mbist_en is a constant of each mode, so the lane's constraints hold it. The model keeps
# its arcs all the same: without them the top never timed the path from its BIST mode
# register into the pin, which flat timing read at -35.3 ps at SS (run r11).
unset_case_analysis [get_ports mbist_en]
write_sdc $output_dir/views_$corner.sdc
set handle [open $output_dir/views_$corner.sdc]
if {[string match *set_driving_cell* [read $handle]]} {
  error "the constraints still set a driving cell"
}
close $handle

# Placed views have ideal clocks, final ones the built tree and extracted wires.
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set_propagated_clock [all_clocks]
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The model is written before anything times the design. Once timed with the SDC's
# 5 fF output loads the timer keeps them in every output net, and the model, which
# drops the loads, still read each clock-to-output arc 6 to 19 ps slow.
write_timing_model -library_name ${block_name}_$corner $output_dir/${block_name}_$corner.lib

# The top balances its own tree against the lane registers' mean clock arrival.
if {[info exists ::env(SPEF_FILE)]} {
  source $::env(FLOW_DIR)/clock_join.tcl
  sta::worst_slack_cmd max
  set handle [open $output_dir/${block_name}_$corner.latency w]
  set registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"]
  puts $handle [format "%.1f" [mean_arrival $registers]]
  close $handle
}

# The model gives its pins no slew limit, so the top's repair and checks passed 902 ps at
# lane 0's mbist_en (run r11). Every pin takes the kit's default limit of the corner,
# which every cell behind the pins has. The timer reads a macro's limits from its pins,
# not from the library's default.
set limit ""
foreach lib $::env(LIB_FILES_$corner) {
  set handle [open "|zcat -f $lib"]
  while {[gets $handle line] >= 0} {
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> limit]} {
      break
    }
  }
  catch {close $handle}
  if {$limit ne ""} {
    break
  }
}
if {$limit eq ""} {
  error "no default_max_transition in the libraries of corner $corner"
}
set path $output_dir/${block_name}_$corner.lib
set handle [open $path]
set text [read $handle]
close $handle
set pins [regsub -all {\n(\s*)direction : (input|output);\n} $text "&\\1max_transition : $limit;\n" text]
if {$pins == 0} {
  error "no pin directions in $path"
}
set handle [open $path w]
puts -nonewline $handle $text
close $handle
