# Placement: timing-driven global placement at the slow corner, repair, detailed placement
set ::env(INPUT_DB) 4_scan.odb
source $::env(FLOW_DIR)/load.tcl
set reports $::env(LEVEL_DIR)/reports

# The top's constraints leave the internal scan enable free when this is set, so that
# placement times and repairs the shift paths too.
set ::flow_scan_free 1
read_sdc $::env(SDC_FILE)

if {$::env(LEVEL) eq "sju_lane"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
# The platform's clock wire estimate is 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Tie cells, one for each load
foreach tie [list $::env(TIELO_CELL) $::env(TIEHI_CELL)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# Global placement
# The scan enable nets are left to repair_design, because rebuffering them during
# timing-driven placement stops the resizer (RSZ-2008).
set scan_enable_nets [get_nets -of_objects [get_pins */SE]]
set_dont_touch $scan_enable_nets
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
unset_dont_touch $scan_enable_nets
write_db $::env(LEVEL_DIR)/5_1_global_place.odb

# Port buffers, slew, capacitance and fanout repair, then legal placement. Where the
# constraints hold the scan enable constant (the lane's port), the resizer leaves its
# net alone, so that case analysis is dropped here; the reports read them afresh.
foreach net $scan_enable_nets {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    unset_case_analysis $driver
  }
  foreach port [get_ports -quiet -of_objects $net] {
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
buffer_ports
repair_design
# A few cells end global placement inside a lane's footprint, up to 40 um from a free row.
detailed_placement -max_displacement {1000 300}
optimize_mirroring
check_placement -verbose

# Tie cells and the buffers added above get their supplies from the grid's rules.
global_connect
write_db $::env(LEVEL_DIR)/5_place.odb
write_def $::env(LEVEL_DIR)/5_place.def

