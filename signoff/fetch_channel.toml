# ============================================================================
# fetch_channel.toml : sign-off of the partition
# ============================================================================

include = "signoff/fetch_channel.limits.toml"
design  = "designs/fetch_channel.json"

[files]
synth = "build/fetch_channel/results/asap7/fetch_channel/base/1_2_yosys.v"
odb   = "build/fetch_channel/results/asap7/fetch_channel/base/6_final.odb"
gds   = "build/fetch_channel/results/asap7/fetch_channel/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "high"
sdc  = ["constraints/fetch_channel.sdc"]
vars = { SIGNOFF_MODE = "high" }

[[mode]]
name = "low"
sdc  = ["constraints/fetch_channel.sdc"]
vars = { SIGNOFF_MODE = "low" }

[[mode]]
name = "shift"
sdc  = ["constraints/fetch_channel.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# The top keeps 40% of the channel period outside its AXI ports and spends 5%
# on its port buffer and the wire to the partition, so the partition's AXI
# ports see 45%. Core-side ports face registers of the top across a short
# channel and get half the core period each way.

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name       = ["axi_*"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = ["desc_*", "wr_*", "slot_*", "stat_*", "core_rst_n", "scan_in*", "scan_out*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5
