# ============================================================================
# eco.tcl : repair round on the routed top
# ============================================================================

# Run by make eco-cfe_top through the flow's run target, in a work folder
# that holds a copy of the routed 5_route.odb. It writes 6_1_fill.odb in
# place of the flow's density fill step (which on this platform only copies
# the database), so that the flow's final report and GDS steps follow
# unchanged. It always starts from 5_route.odb, so a second run repeats the
# first.
#
# The round, against the first full sign-off of the routed top:
#   - scan_clk gets an input buffer (electrical/port_buffers);
#   - long clock wires get buffers (the macro tap nets and the switches'
#     scan inputs, which were connected after the tree was built and broke
#     the clock slew limit once routed);
#   - hold is repaired at both corners with the routed parasitics.
# New and moved cells' nets lose their wires, and the global and detailed
# routers route them again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# Legalisation with the placement stage's displacement limits: hold buffers
# on the partitions' ports land over a partition, as in the flow's stages.
source $::env(PROJECT_ROOT)/flow/cfe_top/legalize_limits.tcl

set block [ord::get_db_block]

# 5_route.sdc holds the constraints as the flow last read them, after the
# tree (port budgets from the built tree's mean arrivals). Reading the
# level's SDC again would replace input delays that have a reference pin,
# which OpenSTA does not survive.
set_propagated_clock [all_clocks]

# Parasitics of the routed wires, extracted as in the final report and read
# for each corner (the kit has one rule set), for the repair's view of the
# unchanged nets; new nets are estimated as in the flow
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Cells and places before the round, to find what it changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# scan_clk reaches the root test muxes straight from its pin: a buffer
# beside the pin drives them
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu + 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net scan_clk \
  -location [list $port_x $port_y] \
  -buffer_name eco_scan_clk_port -net_name eco_scan_clk_port
utl::info FLW 934 [format "scan_clk port buffer at %.2f %.2f um." $port_x $port_y]

# Long clock wires
repair_clock_nets -max_wire_length $::env(ECO_CLOCK_WIRE_UM)

# Hold at every corner, with the routed parasitics
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set touched {}
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} {
      continue
    }
    incr moved
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 935 "ECO: $added cells added, $moved moved or resized, wires of $destroyed nets removed."

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Detailed route, fill, database
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 936 "ECO: the design has unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
