# Fill, the final database, its netlist and parasitics
set ::env(INPUT_DB) 8_eco.odb
source $::env(FLOW_DIR)/load.tcl
set reports $::env(LEVEL_DIR)/reports

# Every row is filled, and the taps stay.
# Fillers of each Vt flavour, so that every gap gets one of its neighbours' implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(LEVEL_DIR)/9_final.odb
write_def $::env(LEVEL_DIR)/9_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(LEVEL_DIR)/9_final.v

# One extraction rule set serves the three corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/9_final.spef
