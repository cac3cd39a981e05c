# ============================================================================
# global_route_post.tcl : electrical repair after timing repair
# ============================================================================

# Timing repair on the routed guides can leave high-fanout nets such as
# scan_en's over the slew limit, and the stock step repairs slew only ahead
# of it, so the electrical repair runs once more here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_electrical.rpt
global_connect

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
