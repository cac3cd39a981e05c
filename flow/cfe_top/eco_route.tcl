# ============================================================================
# eco_route.tcl : the repair round's edits on a fresh copy of the routed top
# ============================================================================

# Run by make eco-cfe_top after eco.tcl, with ECO_ROUTE incremental. It reads
# the routed 5_route.odb again, removes the filler cells as eco.tcl did,
# opens the global router's incremental round, applies the edits that
# eco.tcl wrote (5_0_eco_edits.tcl: new, removed, resized and moved cells and
# the pins of every changed net), and closes the round, which routes the
# changed nets globally. Their detailed wires are removed; every other net
# keeps its wires. It writes 5_1_grt.odb, from which the flow's own detailed
# route, fill, final report and GDS steps follow. With ECO_ROUTE full,
# eco.tcl has written 5_1_grt.odb itself and this session does nothing.

if {$::env(ECO_ROUTE) eq "incremental"} {
  source $::env(PROJECT_ROOT)/flow/cfe_top/eco_common.tcl
  source $::env(SCRIPTS_DIR)/load.tcl
  source_env_var_if_exists PLATFORM_TCL
  read_db $::env(RESULTS_DIR)/5_route.odb
  # The routing layers and adjustments of the flow's global route stage
  source $::env(FASTROUTE_TCL)
  if {![grt::have_routes]} {
    utl::error FLW 956 "ECO: 5_route.odb has no global routes to continue from."
  }
  remove_fillers
  set ::eco_placed {}
  set ::eco_edited {}
  global_route -start_incremental
  source $::env(RESULTS_DIR)/5_0_eco_edits.tcl
  global_connect
  set nets {}
  foreach net $::eco_edited {
    dict set nets [$net getName] $net
  }
  foreach inst $::eco_placed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  # Pins that the detailed route found without an access point
  if {[info exists ::env(ECO_EXTRA_PINS)]} {
    # The router prints the names as the database holds them, brackets
    # escaped, so the words are not read as a Tcl list.
    foreach name [regexp -all -inline {\S+} $::env(ECO_EXTRA_PINS)] {
      set slash [string last / $name]
      set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 959 "ECO: no instance for pin $name."
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set cleared 0
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 957 "ECO: [llength $::eco_placed] cells placed, [dict size $nets] nets changed, wires of $cleared removed."
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set missing 0
  foreach net [dict values $nets] {
    if {[llength [$net getGuides]] == 0} {
      incr missing
    }
  }
  if {$missing || ![grt::have_routes]} {
    utl::error FLW 958 "ECO: $missing changed nets without a global route."
  }
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
}
