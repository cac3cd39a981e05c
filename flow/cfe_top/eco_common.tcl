# ============================================================================
# eco_common.tcl : procedures of the repair round's sessions on the routed top
# ============================================================================

# Sourced by eco.tcl and eco_shift.tcl. Hook scripts and these files share
# state through the global namespace.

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
  source $::env(PROJECT_ROOT)/flow/cfe_top/legalize_limits.tcl
}

# The routed wires, extracted with the kit's rules and the via resistances
# that sign-off sets (ECO_CUT_OHMS), which are put back afterwards so that
# the database keeps the kit's values. The kit has one rule set, read for
# each corner. Nets without wires get no parasitics.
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
  eco_read_spef $spef
}

proc eco_read_spef {spef} {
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

# Wires of every net that the edits changed (pins of new, moved or resized
# cells, or a changed pin list) are removed, so that the global router's
# incremental round routes them again.
proc eco_clear_changed {} {
  set block [ord::get_db_block]
  set touched {}
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $::eco_cells $name]} {
      if {[dict get $::eco_cells $name] eq $now} {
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
  set repinned 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $touched $name]} {
      continue
    }
    if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [eco_net_pins $net]} {
      dict set touched $name $net
      incr repinned
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 935 "ECO: $added cells added, $moved moved or resized, [dict size $touched] nets changed ($repinned by their pins alone)."
}

# An incremental detailed route from the wires that the other nets kept met
# 1.6 million violations on this top (run top-eco-b), and a full global
# route overflowed (runs top-eco-b and top-eco-c). Every signal wire is
# therefore removed at the end of the round, and the detailed router routes
# the whole top from the kept and the new guides, as the flow's own step
# does.
proc eco_clear_all {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 940 "ECO: wires of all $cleared remaining routed signal nets removed; the guides stay."
}
