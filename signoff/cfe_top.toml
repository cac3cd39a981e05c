# ============================================================================
# cfe_top.toml : sign-off of the top level
# ============================================================================

include  = "signoff/cfe_top.limits.toml"
design   = "design.json"
patience = 4

[vars]
partition = "build/fetch_channel_be/views"
# The final database is the fourth repair round's (make eco-cfe_top); -D
# final=build/cfe_top_eco3/results/asap7/cfe_top/base judges the third
# round's (cfe_top_eco2 and cfe_top_eco the second's and first's), and
# build/cfe_top_be/results/asap7/cfe_top/base the routed top before them.
final     = "build/cfe_top_eco4/results/asap7/cfe_top/base"

[files]
synth = "build/cfe_top_be/results/asap7/cfe_top/base/1_2_yosys.v"
odb   = "$final/6_final.odb"
gds   = "$final/6_final.gds"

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

# Outside shift, scan_in reaches only deselected scan inputs and the functional
# modes hold it at 0 by case analysis, and scan_out is held at 0 by scan_en.
# The code port's budget stands in for their delays.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["high", "low"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_araddr[32]", "axi_araddr[33]", "axi_araddr[34]", "axi_araddr[35]", "axi_araddr[36]", "axi_araddr[37]",
          "axi_araddr[64]", "axi_araddr[65]", "axi_araddr[66]", "axi_araddr[67]", "axi_araddr[68]", "axi_araddr[69]",
          "axi_araddr[96]", "axi_araddr[97]", "axi_araddr[98]", "axi_araddr[99]", "axi_araddr[100]", "axi_araddr[101]",
          "axi_araddr[128]", "axi_araddr[129]", "axi_araddr[130]", "axi_araddr[131]", "axi_araddr[132]", "axi_araddr[133]",
          "axi_araddr[160]", "axi_araddr[161]", "axi_araddr[162]", "axi_araddr[163]", "axi_araddr[164]", "axi_araddr[165]",
          "axi_araddr[192]", "axi_araddr[193]", "axi_araddr[194]", "axi_araddr[195]", "axi_araddr[196]", "axi_araddr[197]",
          "axi_araddr[224]", "axi_araddr[225]", "axi_araddr[226]", "axi_araddr[227]", "axi_araddr[228]", "axi_araddr[229]",
          "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "each channel's bursts are 64-byte aligned with ARLEN 3, ARSIZE 4 and ARBURST INCR, fixed by the interface (bits 0 to 5 of each channel's 32-bit address)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB registers are 32-bit words at word-aligned addresses, so PADDR bits 1 and 0 select nothing"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the top's four chains are stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs (specification, sections 3 and 4)
# ----------------------------------------------------------------------------

# The first entry that matches takes a crossing, so the partitions' reset
# pins come before the synchronizers.
[[crossing]]
scheme = "other"
from   = ["mem_rst_n", "u_core_reset.u_sync.q"]
to     = ["u_channel*.mem_rst_n", "u_channel*.core_rst_n"]
modes  = ["high", "low"]
reason = "the memory reset and the top's synchronized core reset enter each partition, which synchronizes both on ch_clk (the partition's own sign-off lists and checks those synchronizers)"

[[crossing]]
scheme = "synchroniser"
from   = ["rate_lo"]
to     = ["u_switch*.u_hi_select.meta", "u_switch*.u_lo_select.meta"]
modes  = ["high", "low"]
reason = "each controller's set point is asynchronous and is synchronized on both source clocks inside its switch"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req", "u_regs.ack", "u_switch*.hi_enable", "u_switch*.lo_enable", "u_core_reset.u_sync.q"]
modes  = ["high", "low"]
reason = "the APB request and reply toggles between apb_clk and core_clk, each switch's enable into the other source clock, and the core reset's release into the APB bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.req_write", "u_apb_bridge.req_wdata", "u_apb_bridge.req_addr"]
modes  = ["high", "low"]
reason = "APB request fields, held from the request toggle until its acknowledge and taken into the register file behind the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_slverr"]
modes  = ["high", "low"]
reason = "register file reply, held with the acknowledge toggle and taken into the APB bridge behind its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.meta"]
modes  = ["high", "low"]
reason = "asynchronous core reset, synchronized on core_clk"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset.u_sync.meta"]
modes  = ["high", "low"]
reason = "asynchronous APB reset, synchronized on apb_clk"

[[crossing]]
scheme = "reset"
from   = ["mem_rst_n"]
to     = ["u_mem_reset.u_sync.meta"]
modes  = ["high", "low"]
reason = "asynchronous memory reset, synchronized on core_clk for the flush control"

# ----------------------------------------------------------------------------
# Hand-off views under version control (make handoff-cfe_top, make views-commit)
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/cfe_top/*.lib"
built     = "build/handoff/cfe_top/*.lib"

[[rebuilt]]
committed = "views/cfe_top/*.lef"
built     = "build/handoff/cfe_top/*.lef"

[[rebuilt]]
committed = "views/cfe_top/*.sdc"
built     = "build/handoff/cfe_top/*.sdc"

[[rebuilt]]
committed = "views/cfe_top/*.csv"
built     = "build/handoff/cfe_top/*.csv"
