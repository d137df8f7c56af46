# Linden-SJU lane partition, hardened once and placed four times in sju
include = "signoff/sju_lane.limits.toml"
design = "designs/sju_lane.json"

[files]
synth = "build/sju_lane/1_synth.v"
odb = "build/sju_lane/6_final.odb"
gds = "build/sju_lane/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/sju_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sju_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sju_lane_bist.sdc"]

# Port budgets, derived from the top's floorplan in the lane's SDC
[[timing.port]]
name = "join_*"
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# macros
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The top's macros, for the top's bench that tests the lane where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the lane's chain segments are inserted after synthesis"

# crossings
[[crossing]]
scheme = "static"
from = ["scan_en", "mbist_en"]
reason = "levels from top registers that change only between shift frames or during a core reset"

# power
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_rate_start_ns"
to_ns = "full_rate_end_ns"
macro_mw.fakeregfile_128x64 = 1.2
