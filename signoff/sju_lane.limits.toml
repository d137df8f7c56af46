# Linden-SJU lane partition (sju_lane), four instances in sju.
# Limits from the specification. Times in ns.
kind = "block"
kit = "asap7"

# Twice the lane's planned 26,000 cells.
cells = 52000

# Functional and BIST clock.
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# The lane's clock port carries its 200 MHz shift clock in shift mode.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# 3% at 1.25 times peak power is 2.4% at peak, shared 0.4% lane and 2.0% top.
[limits]
ir_drop_pct = 0.4

# Lanes route on M1 to M6, the top routes over them on M7.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline frozen at RTL freeze: 74.304 x 146.340 um at 54% utilization.
[[goal]]
figure = "die_area_um2"
max = 10874
