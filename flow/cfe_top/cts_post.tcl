# ============================================================================
# cts_post.tcl : macro clocks onto the tree, then repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/cfe_top/macro_clocks.tcl

# Snapshot of the finished tree ahead of repair
write_db $::env(RESULTS_DIR)/4_1_tree.odb

source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
