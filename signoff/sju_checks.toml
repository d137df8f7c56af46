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
hold = { "SDFH*/SE" = 0, "ICGx1_ASAP7_75t_R/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the lockup latches are inserted after synthesis; the test controller's scan enable drives the scan flops and the clock gates' test enables, and is low in functional mode"

[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits 127:66 are reserved and bits 1:0 of the coordinate base are ignored, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "OKAY and EXOKAY are both good and SLVERR and DECERR both errors, so bit 1 alone decides"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are words and the slave decodes address bits 11:2"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has a writable bit above bit 11, so the upper write data and the strobes of bytes 2 and 3 write nothing"

# crossings
# In test mode the reset pins bypass their synchronizers and the tester holds them steady.
[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "test mode passes the reset pins around their synchronizers; the tester changes them only while no clock runs"

# The raw reset pins also force the handshake outputs low, a path to ports only, which the
# SDC bounds by set_max_delay; a crossing ends at a register, so it needs no entry.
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
# The group clock gates are ICG cells and need no entry. The lockup latches are in the
# lanes.
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "every read fetches a whole 32-byte block, so the address's low five bits are zero, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specifies"

# The bump feed points follow the grid script.
[[rebuilt]]
committed = "signoff/sju_bumps.toml"
built = "build/sju/sju_bumps.toml"
