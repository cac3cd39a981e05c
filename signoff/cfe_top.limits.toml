# cfe_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 36000                      # twice the specification's 18,000 cells of the top's own logic; the size check allows 1.5 times this

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0    # each SRAM, as the specification takes it

# Clocks. scan_clk first, so that no functional entry binds it in shift.
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["core_clk"]
modes = ["high", "low", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["mem_hi_clk"]
modes = ["high", "low", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["mem_lo_clk"]
modes = ["high", "low", "shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["apb_clk"]
modes = ["high", "low", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets, by interface
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["axi_*", "rate_*"]
modes = ["high", "low", "shift"]
input_pct = [0.0, 40.0]            # of the channel period; the controllers abut
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["code_*"]
modes = ["high", "low", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["tile_*", "pos_*"]
modes = ["high", "low", "shift"]
output_ns = [0.0, 0.5]             # the engine's input stage is one channel away
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["apb_*"]
modes = ["high", "low", "shift"]
input_ns = [0.0, 5.5]              # the management controller is across the die
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["high", "low", "shift"]
driver = "BUFx4_ASAP7_75t_R"       # clocks, resets and test pins on the west edge
load_ff = 10

# Throughput, from the bench's FIGURE lines
[[goal]]
figure = "bench_tile_rate_pct"
min = 95.0

[[goal]]
figure = "bench_score_cycles_per_cluster"
max = 4.0

# Outline, fixed at RTL freeze: 677.808 x 213.840 um
[[goal]]
figure = "die_area_um2"
max = 144943.0
