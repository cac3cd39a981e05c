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

# Nets that the round's edits touched: every net of a cell that is new, was
# resized or moved, and every net whose pins changed (a removed buffer's
# nets among them). Power and ground nets are left out.
proc eco_changed_nets {} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells $name] &&
        [dict get $::eco_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [eco_net_pins $net]} {
      dict set changed $name $net
    }
  }
  return [dict values $changed]
}

# The round's edits, written as commands for eco_route.tcl, which applies
# them to a fresh copy of the routed top with the global router's
# incremental round open (it routes only what changes while it is open;
# opened after the edits, it saw none, and opened before them, the resizer
# estimated nets from its routes and stopped on GRT-0703, run top-eco-g).
proc eco_write_edits {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "# Generated by eco.tcl (eco_write_edits): the repair round's edits."
  set current {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    dict set current $name 1
    if {![dict exists $::eco_pins $name]} {
      puts $out [list eco_net_create $name]
    }
  }
  dict for {name entry} $::eco_cells {
    if {[$block findInst $name] eq "NULL"} {
      puts $out [list eco_inst_remove $name]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $::eco_cells $name] && [dict get $::eco_cells $name] eq $now} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out [list eco_inst_place $name [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  set changed 0
  foreach net [eco_changed_nets] {
    puts $out [list eco_net_connect [$net getName] [eco_net_pins $net]]
    incr changed
  }
  dict for {name pins} $::eco_pins {
    if {![dict exists $current $name]} {
      puts $out [list eco_net_destroy $name]
    }
  }
  close $out
  utl::info FLW 953 "ECO: edits on $changed nets written to $file."
}

# The commands of the edits file, on the block of the session
proc eco_net_create {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_inst_remove {name} {
  odb::dbInst_destroy [[ord::get_db_block] findInst $name]
}

proc eco_inst_place {name master x y orient} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block $cell $name]
  } elseif {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster $cell
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_placed $inst
}

proc eco_net_connect {name pins} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  foreach pin $pins {
    set split [string last / $pin]
    if {$split < 0} {
      [$block findBTerm $pin] connect $net
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    [$inst findITerm [string range $pin [expr {$split + 1}] end]] connect $net
  }
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $pins} {
      $iterm disconnect
    }
  }
  if {[eco_net_pins $net] ne [lsort $pins]} {
    utl::error FLW 954 "ECO: net $name has pins [eco_net_pins $net], not $pins."
  }
  lappend ::eco_edited $net
}

proc eco_net_destroy {name} {
  set net [[ord::get_db_block] findNet $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    utl::error FLW 955 "ECO: net $name still has pins."
  }
  odb::dbNet_destroy $net
}
