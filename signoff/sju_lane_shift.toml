# sju_lane, the shift IR case: a long shift of alternating data with every clock gate open
include = ["signoff/sju_lane.limits.toml", "signoff/sju_lane_checks.toml"]
name = "sju_lane-shift"

# The power check takes the lane's clock period from the bench's clk, which runs at
# 1 ns, while in shift the lane's clock is one pulse of it in five. The functional
# mode's 1 ns agrees with the bench, and the activity of the shift window, clock pins
# included, gives the shift power.
[power]
mode = "func"
workload = "test=shift"
from_ns = "shift_power_start_ns"
to_ns = "shift_power_end_ns"
macro_mw.fakeregfile_128x64 = 0.05
