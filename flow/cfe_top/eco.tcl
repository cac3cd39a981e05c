# ============================================================================
# eco.tcl : repair round on the routed top
# ============================================================================

# Run by make eco-cfe_top through the flow's run target, in a work folder
# that holds a copy of the routed 5_route.odb. It writes the edited
# 5_eco.odb; eco_route.tcl then routes it and writes 6_1_fill.odb. It
# always starts from 5_route.odb, so a second run repeats the first.
#
# The round, against the first full sign-off of the routed top:
#   - scan_clk gets an input buffer (electrical/port_buffers);
#   - long clock wires can get buffers (ECO_CLOCK_WIRE_UM, off: see below);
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

# Cells and places before the round, and each net's pins, to find what it
# changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
# ECO_ROUTE incremental: the global router routes again only the nets that
# the round changed, from the routed guides. ECO_ROUTE full: eco_route.tcl
# removes every signal wire and routes the whole top again, as the flow's
# routing stages do.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
if {$eco_route ni {incremental full}} {
  utl::error FLW 939 "ECO: ECO_ROUTE must be incremental or full, not $eco_route."
}
if {$eco_route eq "incremental"} {
  read_guides $::env(RESULTS_DIR)/route.guide
  global_route -start_incremental
}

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

# Long clock wires, with ECO_CLOCK_WIRE_UM above 0. In run top-eco-b this
# put small buffers (BUFx3) on 59 root and branch nets of the core tree: the
# scorer's clock gates then saw 318 ps of slew, core_clk's insertion over the
# hierarchy rose from 860 to 1,010 ps and setup from -243 to -378 ps, so the
# round leaves them out.
if {$::env(ECO_CLOCK_WIRE_UM) > 0} {
  repair_clock_nets -max_wire_length $::env(ECO_CLOCK_WIRE_UM)
}

# The worst setup path as this session sees it, for the record
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1

# Setup, then hold at every corner, with the routed parasitics
if {$::env(ECO_REPAIR_SETUP)} {
  repair_timing -setup {*}$::env(ECO_SETUP_ARGS)
  report_worst_slack -max -digits 1
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)

# Only new and resized cells are legalised: every cell that the round left
# unchanged is locked meanwhile, so that its wires stay valid
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 937 "ECO: [llength $locked] unchanged cells locked for legalisation."
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
# Nets whose pins changed (new buffers, removed buffers, clones)
set repinned 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $touched $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    incr repinned
  }
}
utl::info FLW 938 "ECO: $repinned further nets changed their pins."
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 935 "ECO: $added cells added, $moved moved or resized, wires of $destroyed nets removed."

# With the default 50 rip-up rounds, each about two minutes on this die,
# the incremental route ran for over two hours (run top-eco-a): the rounds
# are limited as in the flow's global route
if {$eco_route eq "incremental"} {
  global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
