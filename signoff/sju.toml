# Linden-SJU top level, four hardened lanes and the central column
include = ["signoff/sju.limits.toml", "signoff/sju_checks.toml", "signoff/sju_bumps.toml"]

# power
# The lane, hardened, with the power of its run in the same case
[[macro]]
name = "sju_lane"
lef = "build/sju_lane/sju_lane.lef"
gds = "build/sju_lane/9_final.gds"
lib = { slow = "build/sju_lane/sju_lane_SS.lib", typical = "build/sju_lane/sju_lane_TT.lib", fast = "build/sju_lane/sju_lane_FF.lib" }
report = "build/signoff/sju_lane/report.json"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_rate_start_ns"
to_ns = "full_rate_end_ns"
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x128 = 1.8
