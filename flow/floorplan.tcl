# Floorplan, first step: netlist into a database
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
}

read_verilog $::env(LEVEL_DIR)/1_synth.v
link_design $::env(LEVEL)

write_db $::env(LEVEL_DIR)/2_1_netlist.odb
