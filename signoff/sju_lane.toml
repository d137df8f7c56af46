# Linden-SJU lane partition, hardened once and placed four times in sju
include = ["signoff/sju_lane.limits.toml", "signoff/sju_lane_checks.toml"]

# power
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_rate_start_ns"
to_ns = "full_rate_end_ns"
macro_mw.fakeregfile_128x64 = 1.2
