# ============================================================================
# cfe_top.toml : sign-off of the top level
# ============================================================================

include  = "signoff/cfe_top.limits.toml"
design   = "design.json"
patience = 4

[vars]
partition = "build/fetch_channel_be/views"

[files]
synth = "build/cfe_top_be/results/asap7/cfe_top/base/1_2_yosys.v"
odb   = "build/cfe_top_be/results/asap7/cfe_top/base/6_final.odb"
gds   = "build/cfe_top_be/results/asap7/cfe_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fetch_channel"
lef  = "$partition/fetch_channel.lef"
gds  = "build/fetch_channel_be/results/asap7/fetch_channel/base/6_final.gds"
lib  = { slow = "$partition/fetch_channel_slow.lib", typical = "$partition/fetch_channel_typical.lib", fast = "$partition/fetch_channel_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "high"
sdc  = ["constraints/cfe_top.sdc"]
vars = { SIGNOFF_MODE = "high" }

[[mode]]
name = "low"
sdc  = ["constraints/cfe_top.sdc"]
vars = { SIGNOFF_MODE = "low" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets of the project's own
# ----------------------------------------------------------------------------

# Outside shift, scan_in reaches only deselected scan inputs and scan_out is
# held at 0 by scan_en; the code port's budget stands in for them.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["high", "low"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
