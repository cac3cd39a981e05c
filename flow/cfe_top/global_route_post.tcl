# ============================================================================
# global_route_post.tcl : hold repair on the global routes of cfe_top
# ============================================================================

# The stock repair on the routed guides is skipped for its setup run time,
# so hold alone is repaired here with the guides' parasitics at both
# corners, and the AXI cells are kept in the port strip.
source $::env(PROJECT_ROOT)/flow/cfe_top/legalize_limits.tcl
estimate_parasitics -global_routing
global_route -start_incremental
# Repair that runs out of buffers (RSZ-0060) keeps what it inserted.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
              -max_buffer_percent $::env(GRT_HOLD_MAX_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 946 "Hold repair on the global routes stopped: $message"
}
source $::env(PROJECT_ROOT)/flow/cfe_top/strip_cells.tcl
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
global_connect

set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN)  $::env(GRT_CAP_MARGIN)
source $::env(PROJECT_ROOT)/flow/common/global_route_post.tcl
