# Lane power grid: rails on M1 and M2, straps on M5 and M6, M6 straps are the block's supply pins
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Prefetch macros, M4 supply bars crossed by M5 straps
define_pdn_grid -name prefetch -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_stripe -grid prefetch -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid prefetch -layers {M4 M5}
add_pdn_connect -grid prefetch -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LEVEL_DIR)/3_pdn.odb
