# sju: everything but the power case, shared by the func and shift configurations
design = "design.json"

# clk and lite_clk come from one source, lite_clk rising on every other clk edge.
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/sju/1_synth.v"
odb = "build/sju/9_final.odb"
gds = "build/sju/9_final.gds"

# The register clock pin still clocks the lite reset synchronizer in shift.
[[timing.clock]]
name = "lite_clk"
modes = ["shift"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# Budgets for what the specification leaves to the SDC. In shift the functional ports
# keep their functional budgets against clk, and the AXI4-Lite port counts from
# shift_top, which the lite clock multiplexer carries in test mode.
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "join*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The interrupt is read by the host over the AXI4-Lite port and gets its budget.
[[timing.port]]
name = "irq"
output_ns = [0.0, 0.90]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Test status, strobed by the tester half a clk cycle after the edge
[[timing.port]]
name = "scan_frame"
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mbist_*"
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Outside shift the scan pins reach registers in lane 3 and the top.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and static test pins
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# modes
[[mode]]
name = "func"
sdc = ["constraints/sju_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sju_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sju_bist.sdc"]

# macros
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# Used inside the lanes; the top's bench simulates the lanes as RTL.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the lockup latches are inserted after synthesis; the test controller's scan enable drives the scan flops"

# crossings
# In test mode the reset pins bypass their synchronizers and the tester holds them steady.
[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "test mode passes the reset pins around their synchronizers; the tester changes them only while no clock runs"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["desc_ready", "m_axi_arvalid", "m_axi_rready", "join0_valid", "join1_valid", "join2_valid", "join3_valid"]
reason = "the raw core reset forces the handshake outputs low within the cycle, bounded by set_max_delay"

[[crossing]]
scheme = "other"
from = ["lite_rst_n"]
to = ["s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"]
reason = "the raw lite reset forces the AXI4-Lite ready and valid outputs low within the cycle, bounded by set_max_delay"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func", "bist"]
reason = "outside pins, each through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["scan_en"]
reason = "asynchronous test pin, two clk stages in the test controller"

[[crossing]]
scheme = "static"
from = ["test_mode", "mbist_en"]
reason = "set by the tester before reset is released and held for the whole test"

# structure
# The group clock gates are ICG cells and need no entry.
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes from a later clock group to an earlier one"

# The bump feed points follow the grid script.
[[rebuilt]]
committed = "signoff/sju_bumps.toml"
built = "build/sju/sju_bumps.toml"
