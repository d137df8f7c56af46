# sju, the shift IR case: a long shift of alternating data with every clock gate open
include = ["signoff/sju.limits.toml", "signoff/sju_checks.toml", "signoff/sju_bumps.toml"]
name = "sju-shift"

# The lane, hardened, with the power of its run in the same case
[[macro]]
name = "sju_lane"
lef = "build/sju_lane/sju_lane.lef"
gds = "build/sju_lane/9_final.gds"
lib = { slow = "build/sju_lane/sju_lane_SS.lib", typical = "build/sju_lane/sju_lane_TT.lib", fast = "build/sju_lane/sju_lane_FF.lib" }
report = "build/signoff/sju_lane-shift/report.json"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_power_start_ns"
to_ns = "shift_power_end_ns"
macro_mw.fakeram7_64x256 = 0.05
macro_mw.fakeram_256x128 = 0.05
