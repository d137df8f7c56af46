# Floorplan, last step: taps and keep-outs around the placed blocks
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/2_2_macros_pins.odb

# Rows within 2 um of a block are cut away, so the halo holds no cells. Row pieces
# too short for two end caps are dropped.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 2

write_db $::env(LEVEL_DIR)/2_floorplan.odb
