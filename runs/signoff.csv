name,figure,value
sju,bench_cycles,6043
sju,bench_elements_per_kcycle,3977
sju,bench_full_rate_end_ns,5737
sju,bench_full_rate_start_ns,523
sju,bench_shift_power_end_ns,1782
sju,bench_shift_power_start_ns,1532
sju,cell_area_um2,2862.87
sju,core_area_um2,71053.7
sju,die_area_um2,72335
sju,excepted_endpoints,3340
sju,exceptions,15
sju,hold_slack_ns,0.00312
sju,max_delays_ns,3
sju,period_ns,1
sju,power_mw,120.467
sju,setup_slack_ns,0.005264
sju,synth_cells,14478
sju,timed_endpoints,31895
sju,wire_length_um,440138
sju-shift,bench_cycles,2355
sju-shift,bench_elements_per_kcycle,3977
sju-shift,bench_full_rate_end_ns,5737
sju-shift,bench_full_rate_start_ns,523
sju-shift,bench_shift_power_end_ns,1782
sju-shift,bench_shift_power_start_ns,1532
sju-shift,cell_area_um2,2862.87
sju-shift,core_area_um2,71053.7
sju-shift,die_area_um2,72335
sju-shift,excepted_endpoints,3340
sju-shift,exceptions,15
sju-shift,hold_slack_ns,0.00312
sju-shift,max_delays_ns,3
sju-shift,period_ns,1
sju-shift,power_mw,55.4203
sju-shift,setup_slack_ns,0.005264
sju-shift,synth_cells,14478
sju-shift,timed_endpoints,31895
sju-shift,wire_length_um,440138
sju_lane,bench_cycles,6043
sju_lane,bench_elements_per_kcycle,3977
sju_lane,bench_full_rate_end_ns,5737
sju_lane,bench_full_rate_start_ns,523
sju_lane,bench_shift_power_end_ns,1782
sju_lane,bench_shift_power_start_ns,1532
sju_lane,cell_area_um2,4987.98
sju_lane,core_area_um2,10401.7
sju_lane,die_area_um2,10873.6
sju_lane,excepted_endpoints,0
sju_lane,exceptions,2
sju_lane,hold_slack_ns,0.004755
sju_lane,period_ns,1
sju_lane,power_mw,22.5619
sju_lane,setup_slack_ns,0.014784
sju_lane,synth_cells,28862
sju_lane,timed_endpoints,42035
sju_lane,wire_length_um,285961
sju_lane-shift,bench_cycles,2355
sju_lane-shift,bench_elements_per_kcycle,3977
sju_lane-shift,bench_full_rate_end_ns,5737
sju_lane-shift,bench_full_rate_start_ns,523
sju_lane-shift,bench_shift_power_end_ns,1782
sju_lane-shift,bench_shift_power_start_ns,1532
sju_lane-shift,cell_area_um2,4987.98
sju_lane-shift,core_area_um2,10401.7
sju_lane-shift,die_area_um2,10873.6
sju_lane-shift,excepted_endpoints,0
sju_lane-shift,exceptions,2
sju_lane-shift,hold_slack_ns,0.004755
sju_lane-shift,period_ns,1
sju_lane-shift,power_mw,12.4144
sju_lane-shift,setup_slack_ns,0.014784
sju_lane-shift,synth_cells,28862
sju_lane-shift,timed_endpoints,42035
sju_lane-shift,wire_length_um,285961
