# ============================================================================
# input_hold.tcl : shift-mode hold at the inputs, then electrical repair
# ============================================================================

# The flow times each input against its own clock, so scan_in[1] into the
# ch_clk chain and core_rst_n into its ch_clk synchronizer are crossings there
# and get no hold repair. Mode shift times every input against scan_clk at
# its mean arrival over both trees, so that check is added for the repair on
# the routed guides. OpenSTA cannot unset an input delay with a reference pin,
# so the check stays in the constraints that the later stages report with.

# ----------------------------------------------------------------------------
# Shift-mode input check
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
estimate_parasitics -global_routing

set data_inputs [get_ports {axi_* desc_* wr_ready slot_* core_rst_n scan_in*} -filter "direction == input"]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay $data_inputs
report_worst_slack -min

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_input_hold.rpt

source $::env(PROJECT_ROOT)/flow/common/global_route_post.tcl
