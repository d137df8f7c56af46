# sju_lane: everything but the power case, shared by the func and shift configurations
design = "designs/sju_lane.json"

[files]
synth = "build/sju_lane/1_synth.v"
odb = "build/sju_lane/9_final.odb"
gds = "build/sju_lane/9_final.gds"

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

# Outside shift the lockup latches drive the scan outputs from the falling edge, and
# only scan inputs that a low scan enable shuts off read them.
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.1]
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

# structure
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each chain segment ends on a lockup latch on the lane clock, so that the next group in the chain, which shifts 1 ns earlier, captures the old value"

[[allow]]
what = "unread_input"
names = ["js_data[3]", "js_data[4]", "js_data[5]", "js_data[6]", "js_data[7]", "js_data[8]", "js_data[9]", "js_data[10]", "js_data[11]", "js_data[12]", "js_data[13]", "js_data[14]", "js_data[15]"]
reason = "the lane counts a fiber's blocks from the setup beat's blocks field, and of its length reads only bits 2:0, which give the filled words of the last block"

# crossings
[[crossing]]
scheme = "static"
from = ["scan_en", "mbist_en"]
reason = "levels from top registers that change only between shift frames or during a core reset"
