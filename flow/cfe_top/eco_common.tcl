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
  # The global routes are loaded into the router, with the flow's layers and
  # adjustments. A resized cell tells the router that its nets changed, and
  # with no routes loaded the router knew none of them: the setup repair
  # ended with a segmentation fault on its first resize (run top-eco-x; a
  # session that loaded them first repaired the same path).
  source $::env(FASTROUTE_TCL)
  if {![grt::have_routes]} {
    utl::error FLW 977 "ECO: $odb has no global routes."
  }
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

# ----------------------------------------------------------------------------
# Clock edits of the round
# ----------------------------------------------------------------------------

# A clock buffer of MASTER, named NAME, between NET and the LOADS (iterms of
# NET), which move to a new clock net that the buffer drives. It stands at
# the loads' centre; eco_legalize gives it its row.
proc eco_clock_split {net loads master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    $iterm disconnect
    $iterm connect $out
  }
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $out
    }
  }
  $buffer setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
  $buffer setPlacementStatus PLACED
  return $out
}

# Further delay stages in front of each switch's source-clock registers
# (those of mem_hi_clk and those of mem_lo_clk), one MASTER each, so that
# they land nearer their switch's rate_ack register.
proc eco_switch_stages {stages master} {
  set block [ord::get_db_block]
  set added 0
  for {set channel 0} {$channel < 8} {incr channel} {
    foreach side {hi lo} {
      set inst [$block findInst "u_switch$channel/${side}_enable\$_DFF_P_"]
      if {$inst eq "NULL"} {
        utl::error FLW 963 "ECO: no register u_switch$channel/${side}_enable."
      }
      set net [[$inst findITerm CLK] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [[$iterm getInst] getName]
        if {![string match "u_switch$channel/*" $load] || [[$iterm getMTerm] getName] ne "CLK"} {
          utl::error FLW 964 "ECO: [$net getName] reaches $load, not only u_switch$channel's registers."
        }
        lappend loads $iterm
      }
      for {set stage 0} {$stage < $stages} {incr stage} {
        set net [eco_clock_split $net $loads $master eco_switch${channel}_${side}_stage$stage]
        incr added
      }
      utl::info FLW 965 "ECO: u_switch$channel: [llength $loads] $side registers behind $stages further delay stages."
    }
  }
  return $added
}

# Register clock loads of a leaf net more than REACH um from its driver move
# behind a buffer of MASTER of their own, so that the leaf's long wire no
# longer sets their clock slew (run top-signoff-i: scorer registers placed
# some 95 um from their leaf driver took 112 ps of slew at TT, at most 60).
proc eco_clock_leaves {reach master} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" &&
                [regexp {DFF|SDF} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
        lappend far $iterm
      }
    }
    if {[llength $far]} {
      utl::info FLW 966 "ECO: [llength $far] of [llength $loads] register loads of [$net getName] beyond $reach um from its driver, behind a buffer of their own."
      eco_clock_split $net $far $master $::env(ECO_NAME)_clock_leaf$count
      incr count
    }
  }
  return $count
}

# The register clock loads of each clock net named move behind one further
# buffer of MASTER, which delays their clock by that stage (run
# top-signoff-n: the input_code registers behind clock gate gated4_95 stood
# 48.1 to 50.2 ps before the mean arrival of core_clk at SS, where sign-off's
# port skew allows 50).
proc eco_clock_delay {names master} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      utl::error FLW 968 "ECO: no clock net $name."
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          [regexp {DFF|SDF} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      utl::error FLW 969 "ECO: clock net $name has no register loads."
    }
    eco_clock_split $net $loads $master $::env(ECO_NAME)_clock_delay$count
    utl::info FLW 970 "ECO: [llength $loads] register loads of $name behind a further delay stage."
    incr count
  }
  return $count
}

# Register clock loads of clock net NET more than REACH um from its driver
# move onto clock net TARGET, an existing buffer's output, given as triples
# in ECO_CLOCK_JOIN (run top-signoff-q: u_scorer/code_q[15], 59.5 um from
# the leaf driver of clknet_2_3__leaf_clknet_gated1_106, just within the
# first round's reach of 60 um, took 69.7 ps of clock slew at TT, at most
# 60, while the first round's leaf buffer eco_clock_leaf2 for that leaf's
# farther loads stands 0.2 um from it).
proc eco_clock_join {triples} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach {name reach target} $triples {
    set net [$block findNet $name]
    set into [$block findNet $target]
    foreach {n handle} [list $name $net $target $into] {
      if {$handle eq "NULL" || [$handle getSigType] ne "CLOCK"} {
        utl::error FLW 973 "ECO: no clock net $n."
      }
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" &&
                [regexp {DFF|SDF} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 974 "ECO: clock net $name has no driver."
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      utl::error FLW 975 "ECO: no register load of $name beyond $reach um from its driver."
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $into
      utl::info FLW 976 "ECO: [[$iterm getInst] getName] moved from $name to $target."
      incr count
    }
  }
  return $count
}

# A copy of an extraction without the nets named: their *D_NET sections
# are left out, so that those nets keep the estimates that eco_read_spef
# makes first.
proc eco_spef_without {spef names out} {
  set skip [dict create]
  foreach name $names {
    dict set skip [string map {\\ {}} $name] 1
  }
  set map [dict create]
  set in [open $::env(RESULTS_DIR)/$spef r]
  set to [open $::env(RESULTS_DIR)/$out w]
  set section header
  set dropping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {$section eq "map" && [string match {\*D_NET *} $line]} {
      set section nets
    }
    if {$section eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set map $index $name
    }
    if {$section eq "nets" && [string match {\*D_NET *} $line]} {
      set name [lindex [split $line] 1]
      if {[dict exists $map $name]} {
        set name [dict get $map $name]
      }
      set dropping [dict exists $skip [string map {\\ {}} $name]]
      if {$dropping} {
        incr dropped
      }
    }
    if {!$dropping} {
      puts $to $line
    } elseif {$line eq "*END"} {
      set dropping 0
    }
  }
  close $in
  close $to
  utl::info FLW 962 "ECO: $out written without $dropped of the [dict size $skip] nets named (the others are new)."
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

# Names of the nets that the session's edits changed so far, those that
# they removed among them
proc eco_changed_net_names {} {
  set names {}
  foreach net [eco_changed_nets] {
    lappend names [$net getName]
  }
  set block [ord::get_db_block]
  dict for {name pins} $::eco_pins {
    if {[$block findNet $name] eq "NULL"} {
      lappend names $name
    }
  }
  return $names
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
      puts $out [list eco_net_create $name [$net getSigType]]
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
proc eco_net_create {name {type SIGNAL}} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType $type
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
