# Detailed routing on the guides of global routing
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/8_grt.odb
set reports $::env(LEVEL_DIR)/reports

detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1
write_db $::env(LEVEL_DIR)/8_route.odb
