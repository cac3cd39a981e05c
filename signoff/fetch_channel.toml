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
