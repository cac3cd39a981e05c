# ============================================================================
# post_cts.tcl : constraints against the built tree, then repair
# ============================================================================

# Port budgets count from the mean arrival at the registers, which exists only
# once the tree is built, so the level's constraints are read again here.
# SDC_FILE is cleared by this stage, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The repair's default budget is 20% of the instances (RSZ-0060). The tree
# stage needs some 3,000 hold buffers for the scan shift paths and about 800
# more for the AXI inputs' padding.
repair_timing_helper -max_buffer_percent 30
global_connect
detailed_placement
check_placement -verbose
