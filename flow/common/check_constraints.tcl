# ============================================================================
# check_constraints.tcl : endpoints, supplies and macros of a placed block
# ============================================================================

# Reads CHECK_ODB with the slow Liberty files in CHECK_LIBS and the level's
# SDC in CHECK_SDC (mode from SIGNOFF_MODE), then exits 1 on an unconstrained
# endpoint or port, an unconnected supply pin or an illegal macro. OpenSTA only
# warns on a name that matches nothing; the caller reads those lines.

set failures 0
proc fail {message} {
  upvar #0 failures failures
  puts "CHECK FAIL $message"
  incr failures
}

foreach variable {CHECK_ODB CHECK_SDC CHECK_LIBS PLATFORM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "CHECK FAIL $variable is not set"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# check_setup prints a warning line per kind of fault it finds. The flow's
# own mode puts scan_clk beside each functional clock on purpose, so there
# every register has two clocks.
set flow_mode [expr {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq ""}]
with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: There (is|are) (\d+) (.*)\.$} $line -> verb count what]} {
    if {$flow_mode && [string match "*with multiple clocks" $what]} {
      continue
    }
    fail "$count $what"
  }
}

with_output_to_variable unconstrained { report_checks -unconstrained -path_delay max -format end -group_path_count 5 }
if {[regexp {\(unconstrained\)} $unconstrained]} {
  fail "unconstrained paths:\n$unconstrained"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
      if {$unpowered <= 5} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unpowered} {
  fail "$unpowered supply pins unconnected"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply [$net getName]: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    fail "macro [$macro getName] is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$macro getName] lies outside the core"
  }
  # FinFET gates run one way, so a macro may only be mirrored about the
  # vertical axis.
  if {[$macro getOrient] ni {R0 MY}} {
    fail "macro [$macro getName] is turned [$macro getOrient]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
puts "CHECK macros [llength $macros]"

# ----------------------------------------------------------------------------
# Slack at the slow corner
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    puts [format "WNS %-12s %9.1f ps" $name [get_property [lindex $paths 0] slack]]
  }
}
puts [format "WNS %-12s %9.1f ps" all [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "TNS %-12s %9.1f ps" all [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

if {$failures} {
  puts "CHECK FAIL $failures faults"
  exit 1
}
puts "CHECK PASS"
