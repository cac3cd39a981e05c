# ============================================================================
# eco_route.tcl : detailed route of the repair round on the routed top
# ============================================================================

# Run by make eco-cfe_top after eco.tcl, from the database that eco.tcl
# wrote (5_eco.odb). It writes 6_1_fill.odb in place of the flow's density
# fill step, so that the flow's final report and GDS steps follow unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_route.sdc
set block [ord::get_db_block]

# ECO_ROUTE full: every signal wire is removed and the top is routed again
# from a new global route, with the flow's global route settings. With
# ECO_ROUTE incremental, eco.tcl has routed the changed nets globally and
# the detailed router starts from the wires that the others kept; on this
# top that first round met 1.6 million violations (run top-eco-b), so the
# full route is the default.
if {$::env(ECO_ROUTE) eq "full"} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 940 "ECO: wires of all $cleared routed signal nets removed for a full route."
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
}

# The routing layers are the database's, as set at the floorplan. Nets that
# kept their wires are only checked; the others are routed from their guides.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 936 "ECO: the design has unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
