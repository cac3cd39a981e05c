# ============================================================================
# eco_common.tcl : procedures of the repair round's sessions on the routed top
# ============================================================================

# Sourced by eco.tcl. Hook scripts and these procedures share state through
# the global namespace.

source $::env(SCRIPTS_DIR)/load.tcl

# The flow's libraries for CORNERS, the database and the platform's wire
# settings, with the placement stage's displacement limits for legalisation
# (hold buffers on the partitions' ports land over a partition, as in the
# flow's stages).
proc eco_load {odb} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  # Without the flow's list, the repairs took HB1xp67 delay cells as wire
  # repeaters (run top-eco-e: 33 slew and 9 capacitance misses).
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(PROJECT_ROOT)/flow/cfe_top/legalize_limits.tcl
}

# The routed wires, extracted with the kit's rules and the via resistances
# that sign-off sets (ECO_CUT_OHMS), which are put back afterwards so that
# the database keeps the kit's values. The kit has one rule set, read for
# each corner by eco_read_spef.
proc eco_extract {spef} {
  set tech [ord::get_db_tech]
  set saved {}
  foreach {name ohms} $::env(ECO_CUT_OHMS) {
    set layer [$tech findLayer $name]
    lappend saved $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$spef
  foreach {layer ohms} $saved {
    $layer setResistance $ohms
  }
}

# Placement estimates come first, so that the nets that the repairs create
# or change are estimated again. Left without them, those nets were timed on
# wire load models, and a repeater that the session read at +1.2 ps of setup
# missed by 181.7 ps once routed (run top-eco-e).
proc eco_read_spef {spef} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
  }
}

# The level's constraints in one of its sign-off modes, with the built tree
# (port budgets from the mean register arrivals)
proc eco_read_mode {mode} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(PROJECT_ROOT)/constraints/cfe_top.sdc
  utl::info FLW 941 "ECO: constraints of mode $mode, corners $::env(CORNERS)."
}

proc eco_report {label} {
  utl::info FLW 942 "ECO: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Each cell's place and master, and each net's pins, before a session's edits
proc eco_snapshot {} {
  set ::eco_cells {}
  set ::eco_pins {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_pins [$net getName] [eco_net_pins $net]
    }
  }
}

# Only new and resized cells are legalised: every cell that the edits left
# unchanged is locked meanwhile, so that its wires stay valid
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name]} {
      continue
    }
    if {[dict get $::eco_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
}

# Every signal wire is removed and the top is routed again globally with the
# flow's settings, ahead of the flow's own detailed route. The incremental
# global route served neither way: a detailed route from the wires that the
# other nets kept met 1.6 million violations (run top-eco-b), and with the
# incremental round open the resizer estimated nets from global routes that
# did not reach their pins (GRT-0703, run top-eco-g).
proc eco_global_route {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 940 "ECO: wires of all $cleared routed signal nets removed."
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
}
