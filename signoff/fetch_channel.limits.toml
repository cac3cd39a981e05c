# fetch_channel: the specification's limits for the partition (placed eight times)
kind = "block"
kit = "asap7"
cells = 40000                      # twice the specification's 20,000 cells; the size check allows 1.5 times this

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks. In shift, scan_clk is created on ports core_clk and ch_clk, so its entry comes first.
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["core_clk"]
modes = ["high", "low"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["mem_hi_clk"]
modes = ["high"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["mem_lo_clk"]
modes = ["low"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Outline, fixed at RTL freeze: 69.876 x 69.930 um, from 58% utilization at start
[[goal]]
figure = "die_area_um2"
max = 4886.5
