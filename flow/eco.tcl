# Routed-database ECO: port buffers, slew and hold repair on extracted parasitics, then
# incremental routing of the nets that changed
set ::env(INPUT_DB) 8_route.odb
source $::env(FLOW_DIR)/load_corners.tcl
set reports $::env(LEVEL_DIR)/reports
read_flow_sdc
setup_routing
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics for both corners
set spef $::env(LEVEL_DIR)/8_eco_input.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage_timing $reports/eco_before.txt extracted

# A routed database with nothing to mend passes through unchanged.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set hold_slack [sta::worst_slack_cmd min]
set setup_slack [sta::worst_slack_cmd max]
puts "extracted: $slew_misses slew and $cap_misses capacitance misses, worst setup [expr {1e12 * $setup_slack}] ps, hold [expr {1e12 * $hold_slack}] ps"
if {$slew_misses == 0 && $cap_misses == 0 && $hold_slack >= 0 && $setup_slack >= 0} {
  puts "nothing to mend"
  write_db $::env(LEVEL_DIR)/8_eco.odb
  file delete $spef
  exit
}

# Each net's pins and their places, to find the nets that the edits touch
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Edits. Sign-off wants a buffer at every port that switches, and the chain ports were
# added after buffer_ports ran. The margins leave room for the wires of the new cells.
global_route -start_incremental
buffer_ports -inputs -outputs
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 8 -max_buffer_percent 5

# Only the new and resized cells move into legal places.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Nets whose pins changed or moved lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "nets to route again: $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
write_db $::env(LEVEL_DIR)/8_eco.odb
file delete $spef
