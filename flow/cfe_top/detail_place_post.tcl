# ============================================================================
# detail_place_post.tcl : setup repair on the placed top
# ============================================================================

# The stock placement stage sizes only for slew and capacitance. The top's
# long runs between the SRAM row, the partitions and the south edge need
# setup repair before the clock tree, so it is done here on the legal
# placement, which is then legalised again.
set_dont_use $::env(DONT_USE_CELLS)

# Repair works in the functional state of the sign-off modes high and low.
# Left free, scan_en reaches every scan flop and partition within a core
# period in the flow's own mode, which no placement of a 670 um die meets
# (the partition wants its scan_en 711 ps before ch_clk), and repair would
# spend itself on those paths.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

repair_timing_helper -setup

# ----------------------------------------------------------------------------
# Legalise and connect
# ----------------------------------------------------------------------------

detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
utl::info FLW 951 "Placement violations [check_placement -verbose]."
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
