# ============================================================================
# cfe_top.toml : sign-off of the top level
# ============================================================================

include  = "signoff/cfe_top.limits.toml"
design   = "design.json"
patience = 4

[vars]
partition = "build/fetch_channel/views"

[files]
synth = "build/cfe_top/results/asap7/cfe_top/base/1_2_yosys.v"
odb   = "build/cfe_top/results/asap7/cfe_top/base/6_final.odb"
gds   = "build/cfe_top/results/asap7/cfe_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fetch_channel"
lef  = "$partition/fetch_channel.lef"
gds  = "build/fetch_channel/results/asap7/fetch_channel/base/6_final.gds"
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
