# ============================================================================
# cts_post.tcl : macro clocks onto the tree, then repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/cfe_top/macro_clocks.tcl

# Snapshot of the finished tree ahead of repair
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Constraints against the built tree, then repair. Hold repair that runs out
# of buffers (RSZ-0060) keeps what it inserted, and the stages after it go on.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
if {[catch {repair_timing_helper} message]} {
  utl::warn FLW 999 "Repair after the tree stopped: $message"
}
global_connect
detailed_placement
check_placement -verbose

# Port strip
source $::env(PROJECT_ROOT)/flow/cfe_top/strip_cells.tcl
detailed_placement
check_placement -verbose
