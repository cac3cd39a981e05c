# ============================================================================
# post_cts.tcl : constraints against the built tree, then repair
# ============================================================================

# Port budgets count from the mean arrival at the registers, which exists only
# once the tree is built, so the level's constraints are read again here.
# SDC_FILE is cleared by this stage, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
