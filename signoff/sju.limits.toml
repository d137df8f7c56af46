# Linden-SJU top level (sju). Limits from the specification. Times in ns.
kind = "block"
kit = "asap7"

# Twice the top's own planned 16,000 cells; the lanes are hardened.
cells = 32000

# Core clock, 1.0 GHz in every mode.
[[timing.clock]]
name = "clk"
modes = ["func", "shift", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# AXI4-Lite clock, 500 MHz, synchronous 2:1 with clk.
[[timing.clock]]
name = "lite_clk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# Shift clocks shift_top and shift_lane0 to shift_lane3, 200 MHz, edges 1 ns apart.
[[timing.clock]]
name = "shift_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# AXI4 read master, the fabric is far off.
[[timing.port]]
name = "m_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Join streams to the combine unit.
[[timing.port]]
name = "join*"
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Descriptor port.
[[timing.port]]
name = "desc_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite slave, against lite_clk.
[[timing.port]]
name = "s_axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan data, against each chain's shift clock.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# 3% at 1.25 times peak power is 2.4% at peak, shared 2.0% top and 0.4% lane.
[limits]
ir_drop_pct = 2.0

# Top signals on M1 to M7, M8 and M9 carry only power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput: four elements a cycle for the unit, within 1% over the steady window.
[[goal]]
figure = "bench_elements_per_kcycle"
min = 3960

# Outline frozen at RTL freeze: 425.25 x 170.10 um, 2.5:1, from four lanes at 54%
# utilization, two channels of at most 12 um and the memory column.
[[goal]]
figure = "die_area_um2"
max = 72336
