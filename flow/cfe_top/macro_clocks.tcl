# ============================================================================
# macro_clocks.tcl : partition and SRAM clock pins onto the built tree
# ============================================================================

# cts_pre.tcl took the macros' clock pins off their nets, so the tree builder
# saw only the top's registers and clock gates. Each pin now gets a clock
# buffer of its own beside it, fed from the tree net whose arrival brings the
# macro's registers nearest the mean arrival at the top's registers: an
# SRAM's registers are at its clock pin, a partition's are its internal
# insertion (from its timing view) after its pin. A partition's channel clock
# pin goes back onto its switch's output, which stands beside it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc is_tree_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Latest rising arrival of the clock at a pin, in ps, or "" if none. With
# several corners loaded, the first (slow) one is read.
proc pin_arrival {pin clock} {
  set scene {}
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set scene [list -scene [lindex $::env(CORNERS) 0]]
  }
  sta::redirect_string_begin
  set failed [catch {report_arrival {*}$scene $pin} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    utl::error FLW 986 "report_arrival failed: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" [string trim $line] - late]} {
      return $late
    }
  }
  return ""
}

# The same for a pin named as in the database, whose brackets would
# otherwise be read as a pattern
proc arrival {name clock} {
  set pattern [string map {\\ "" [ \\[ ] \\]} $name]
  return [pin_arrival [get_pins $pattern] $clock]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising clock-tree insertion of a partition pin from its slow view: the mean
# of the view's shortest and longest clock paths.
proc view_insertion {pin_name} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match *fetch_channel* [file tail $lib]]} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
      break
    }
    set body [string range $text $start [expr {$start + 2000}]]
    if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $body - low] &&
        [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $body - high]} {
      return [expr {($low + $high) / 2.0}]
    }
  }
  utl::error FLW 980 "No clock tree insertion for fetch_channel/$pin_name in the slow view."
}

# Nets of the ungated tree below a root net, with the arrival at each
proc tree_nets {root clock} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $net]
    if {$driver ne ""} {
      set time [arrival [iterm_name $driver] $clock]
      if {$time ne ""} {
        lappend found [list $net $time]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_tree_cell $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Shortest distance from a point to the pins of a net, in um
proc distance_to {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    lassign [iterm_point $iterm] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

set clock core_clk
set root_net [$block findNet [lindex [lindex $::macro_clock_pins 0] 2]]

set sum 0.0
set count 0
set index 0
foreach pin [all_registers -clock $clock -clock_pins] {
  if {[incr index] % 8 != 0} {
    continue
  }
  set time [pin_arrival $pin $clock]
  if {$time ne ""} {
    set sum [expr {$sum + $time}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 981 "No register arrival of $clock."
}
set mean [expr {$sum / $count}]
utl::info FLW 982 [format "Mean arrival of %s at %d sampled registers: %.1f ps." $clock $count $mean]

set candidates [tree_nets $root_net $clock]
utl::info FLW 983 "[llength $candidates] nets in the ungated $clock tree."

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Delay of the new buffer and of the wire to it, a linear estimate that
# ranks the candidate nets. The best few are tried in turn and the one whose
# measured arrival comes nearest the aim is kept.
set buffer_delay 35.0
set wire_delay   0.6
set tries        4

set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set taps {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]

  if {[[$inst getMaster] getName] eq "fetch_channel" && $pin_name ne "core_clk"} {
    $iterm connect [$block findNet $net_name]
    continue
  }
  if {$net_name ne [$root_net getName]} {
    utl::error FLW 984 "$inst_name/$pin_name was on $net_name, not on [$root_net getName]."
  }

  if {[[$inst getMaster] getName] eq "fetch_channel"} {
    set target [expr {$mean - [view_insertion $pin_name]}]
  } else {
    set target $mean
  }
  lassign [iterm_point $iterm] x y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net time
    set length [distance_to $net $x $y]
    lappend ranked [list $net [expr {abs($time + $buffer_delay + $wire_delay * $length - $target)}]]
  }
  set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$tries - 1}]]

  # Buffer just outside the macro, at its clock pin
  set name [string map {/ _} $inst_name]_$pin_name
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  set input ""
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      set input $pin
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  set box [$inst getBBox]
  set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 3 * $dbu}] $y] \
                  [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 2 * $dbu}] $y] \
                  [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 2 * $dbu}]] \
                  [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 1 * $dbu}]]]
  lassign [lindex [lsort -real -index 0 $sides] 0] - buffer_x buffer_y
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  set best ""
  set best_error 0
  foreach choice $ranked {
    set tap [lindex $choice 0]
    $input connect $tap
    estimate_parasitics -placement
    set time [arrival $inst_name/$pin_name $clock]
    if {$time eq ""} {
      continue
    }
    set error [expr {abs($time - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 987 "No tap reaches $inst_name/$pin_name."
  }
  $input connect $best
  lappend taps [list $inst_name $pin_name $target [$best getName]]
}

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach tap $taps {
  lassign $tap inst_name pin_name target net_name
  set time [arrival $inst_name/$pin_name $clock]
  utl::info FLW 985 [format "%s/%s from %s: arrival %s ps, aim %.1f ps." \
    $inst_name $pin_name $net_name $time $target]
}

# ----------------------------------------------------------------------------
# APB tree
# ----------------------------------------------------------------------------

# In shift, scan_clk drives the APB tree and the core tree alike, and the
# top's fourth chain runs from core registers into the APB bridge's. The APB
# tree is small and some 600 ps earlier than the core tree, which would cost
# each shift and crossing path between them a string of hold buffers, so a
# chain of delay buffers at its root brings it level with the core tree.
set apb_clock  apb_clk
set apb_root   [$block findNet apb_root_clk]
set apb_pins   [all_registers -clock $apb_clock -clock_pins]
proc mean_arrival {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [pin_arrival $pin $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 988 "No register arrival of $clock."
  }
  return [expr {$sum / $count}]
}
set apb_mean [mean_arrival $apb_pins $apb_clock]

set delay_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set stage_delay  $::env(APB_DELAY_STAGE_PS)

# Delay stages are inserted between the chain's last net and the tree, in
# two rounds: the second takes the stage delay measured in the first.
set ::apb_chain_end   $apb_root
set ::apb_chain_count 0
set ::apb_delay_master $delay_master
proc extend_chain {stages} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [driver_of $::apb_chain_end]
  lassign [iterm_point $driver] x y
  set loads {}
  foreach iterm [$::apb_chain_end getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set count $::apb_chain_count
    set buffer [odb::dbInst_create $block $::apb_delay_master clkbuf_apb_delay_$count]
    set net [odb::dbNet_create $block clknet_apb_delay_$count]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $::apb_chain_end
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $buffer setLocation [expr {$x + (1 + $count % 8) * $dbu}] [expr {$y + ($count / 8 + 1) * round(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
    set ::apb_chain_end $net
    incr ::apb_chain_count
  }
  foreach iterm $loads {
    $iterm connect $::apb_chain_end
  }
  estimate_parasitics -placement
}

set before $apb_mean
for {set round 0} {$round < 2} {incr round} {
  set stages [expr {int(round(($mean - $before) / $stage_delay))}]
  if {$stages <= 0} {
    break
  }
  extend_chain $stages
  set after [mean_arrival $apb_pins $apb_clock]
  set stage_delay [expr {max(5.0, ($after - $before) / $stages)}]
  set before $after
}
if {$::apb_chain_count > 0} {
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
utl::info FLW 989 [format "APB tree: mean arrival %.1f ps before, %d delay stages, %.1f ps after (core %.1f ps)." \
  $apb_mean $::apb_chain_count [mean_arrival $apb_pins $apb_clock] $mean]

# ----------------------------------------------------------------------------
# Channel clock registers of the top level
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/cfe_top/channel_clocks.tcl

# ----------------------------------------------------------------------------
# Shift clock of the channels
# ----------------------------------------------------------------------------

# In shift, each switch's test mux puts scan_clk on its partition's channel
# clock pin. Straight from the scan_clk port, it would reach that pin some
# 500 ps before the core tree brings scan_clk to the partition's core_clk
# pin, while the partition was closed in shift with both pins clocked
# together. The test mux's scan input is therefore fed from the core tree,
# which carries scan_clk whenever test_mode selects that input, at the net
# that brings the channel clock pin level with the core clock pin. Here the
# scan path is measured with core_clk, which the same tree carries outside
# test mode.
set scan_net [$block findNet scan_clk]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$pin_name ne "ch_clk"} {
    continue
  }
  regexp {([0-9]+)$} $inst_name - channel
  set scan_input ""
  foreach iterm [$scan_net getITerms] {
    if {[string match u_switch$channel/* [[$iterm getInst] getName]]} {
      set scan_input $iterm
    }
  }
  if {$scan_input eq ""} {
    utl::error FLW 990 "No scan_clk input in u_switch$channel."
  }
  set target [arrival $inst_name/core_clk $clock]
  lassign [iterm_point $scan_input] x y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net time
    set length [distance_to $net $x $y]
    lappend ranked [list $net [expr {abs($time + 2 * $buffer_delay + $wire_delay * $length - $target)}]]
  }
  set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$tries - 1}]]
  set best ""
  set best_error 0
  foreach choice $ranked {
    set tap [lindex $choice 0]
    $scan_input connect $tap
    estimate_parasitics -placement
    set time [arrival $inst_name/ch_clk $clock]
    if {$time eq ""} {
      continue
    }
    set error [expr {abs($time - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $tap
      set best_error $error
      set best_time $time
    }
  }
  if {$best eq ""} {
    utl::error FLW 991 "No tap reaches the scan input of u_switch$channel."
  }
  $scan_input connect $best
  utl::info FLW 992 [format "u_switch%s scan input from %s: %s/ch_clk at %.1f ps, core_clk at %.1f ps." \
    $channel [$best getName] $inst_name $best_time $target]
}
estimate_parasitics -placement
