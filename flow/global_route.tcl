# Global routing with timing repair on its parasitics
set ::env(INPUT_DB) 7_cts.odb
source $::env(FLOW_DIR)/load_corners.tcl
set reports $::env(LEVEL_DIR)/reports

read_flow_sdc
if {$::env(LEVEL) eq "sju_lane"} {
  set top_layer M6
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Global routing
# M2 and M3 carry the cells' pin access, so they keep more of their tracks free.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_layer 0.20
# The layers above each macro keep no global-route capacity, so that its pins' nets
# leave sideways on M4 rather than climbing over the macro's stacked pins, where the
# detailed router found no path (DRT-0255, run r3).
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  foreach layer {M5 M6} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
write_db $::env(LEVEL_DIR)/8_1_global_route.odb

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing $reports/global_route_timing.txt global-route
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/global_route_paths.txt
write_db $::env(LEVEL_DIR)/8_grt.odb
