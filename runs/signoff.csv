name,figure,value
sju_lane,bench_cycles,6043
sju_lane,bench_elements_per_kcycle,3977
sju_lane,bench_full_rate_end_ns,5737
sju_lane,bench_full_rate_start_ns,523
sju_lane,bench_shift_power_end_ns,1782
sju_lane,bench_shift_power_start_ns,1532
sju_lane,cell_area_um2,4950.97
sju_lane,core_area_um2,10300.7
sju_lane,die_area_um2,10770.5
sju_lane,excepted_endpoints,0
sju_lane,exceptions,2
sju_lane,hold_slack_ns,-0.000777
sju_lane,period_ns,1
sju_lane,power_mw,22.5739
sju_lane,setup_slack_ns,0.027142
sju_lane,synth_cells,28410
sju_lane,timed_endpoints,42077
sju_lane,wire_length_um,245157
