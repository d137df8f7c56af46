# sju_lane, the shift IR case: a long shift of alternating data with every clock gate open
include = ["signoff/sju_lane.limits.toml", "signoff/sju_lane_checks.toml"]
name = "sju_lane-shift"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_power_start_ns"
to_ns = "shift_power_end_ns"
macro_mw.fakeregfile_128x64 = 0.05
