# ============================================================================
# fetch_channel.toml : sign-off of the partition
# ============================================================================

include = "signoff/fetch_channel.limits.toml"
design  = "designs/fetch_channel.json"

[files]
synth = "build/fetch_channel_be/results/asap7/fetch_channel/base/1_2_yosys.v"
odb   = "build/fetch_channel_be/results/asap7/fetch_channel/base/6_final.odb"
gds   = "build/fetch_channel_be/results/asap7/fetch_channel/base/6_final.gds"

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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Flops are swapped for scan flops and stitched after synthesis, so the
# netlists agree with scan_en at 0. The RTL ties scan_out low until then.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement"

# ----------------------------------------------------------------------------
# Crossings between core_clk and ch_clk
# ----------------------------------------------------------------------------

# Synthesis merges the top bit of each binary pointer with the equal top bit
# of its Gray copy, hence the wr_bin and rd_bin bits among the sources.
[[crossing]]
scheme = "synchroniser"
from   = ["u_desc_fifo.wr_gray", "u_desc_fifo.wr_bin[2]", "u_desc_fifo.rd_gray", "u_desc_fifo.rd_bin[2]",
          "u_desc_fifo.wr_pending", "u_desc_fifo.wr_ack", "u_desc_fifo.rd_request",
          "u_beat_fifo.wr_gray", "u_beat_fifo.wr_bin[4]", "u_beat_fifo.rd_gray",
          "u_beat_fifo.wr_pending", "u_beat_fifo.wr_ack", "u_beat_fifo.rd_request"]
reason = "Gray pointers and the reset handshake of both FIFOs, each bit through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_desc_fifo.g_entry[*].entry_data"]
to     = ["u_walker.walk_sequence", "u_walker.walk_stripe"]
reason = "descriptor FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_beat_fifo.g_entry[*].entry_data"]
to     = ["u_packer.beat"]
reason = "beat FIFO words, read only behind the synchronized write pointer"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["mem_rst_n"]
to     = ["u_mem_reset_sync.u_sync.meta"]
modes  = ["high", "low"]
reason = "asynchronous memory reset, synchronized on ch_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.u_sync.meta"]
modes  = ["high", "low"]
reason = "core reset, registered on core_clk at the top, synchronized again on ch_clk"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "bursts are 64-byte aligned with ARLEN 3, ARSIZE 4 and ARBURST INCR, fixed by the interface"

[[allow]]
what   = "unread_input"
names  = ["desc_addr[0]", "desc_addr[1]", "desc_addr[2]", "desc_addr[3]", "desc_addr[4]", "desc_addr[5]",
          "desc_addr[6]", "desc_addr[7]", "desc_addr[8]", "desc_addr[9]", "desc_addr[10]", "desc_addr[11]",
          "axi_rresp[0]"]
reason = "stripe addresses are 4 KiB aligned, and only RRESP bit 1 tells an error response"
