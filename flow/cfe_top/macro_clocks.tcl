# ============================================================================
# macro_clocks.tcl : macro and test clock taps on the built regional trees
# ============================================================================

# Each SRAM and partition clock pin gets a buffer of its own beside it, fed
# from the net of its region whose measured arrival lands the macro's
# registers nearest the mean arrival at the top's registers. An SRAM's
# registers are at its pin, and a partition's lie its internal insertion
# (from its slow view) after the pin.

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

# ----------------------------------------------------------------------------
# Candidate nets by region
# ----------------------------------------------------------------------------

# A region offers the trunk nets on its leaf's path, the leaf itself and the
# nets of its ungated tree, each with its measured arrival.
set trunk_candidates {}
set tree_candidates {}
dict for {region entry} $::core_leaves {
  lassign $entry leaf_net path
  set trunk {}
  foreach net $path {
    set time [arrival [iterm_name [driver_of $net]] $clock]
    if {$time ne ""} {
      lappend trunk [list $net $time]
    }
  }
  dict set trunk_candidates $region $trunk
  set times {}
  foreach item $trunk {
    lappend times [format %.1f [lindex $item 1]]
  }
  utl::info FLW 993 "Region $region trunk arrivals: [join $times {, }] ps."
  dict set tree_candidates $region [concat [lrange $trunk end end] \
    [tree_nets [dict get $::ungated_nets $region] $clock]]
}

# The clock gate above a tree net, or "" if the net is on an ungated tree
proc behind_gate {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_tree_cell $inst]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Mean arrival at each region's ungated registers and at its gated ones
foreach region [lsort -integer [dict keys $::ungated_nets]] {
  set ungated {}
  set gated {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [region_of [lindex [$inst getLocation] 0]] != $region} {
      continue
    }
    if {[llength $ungated] + [llength $gated] > 400} {
      break
    }
    set time [pin_arrival $pin $clock]
    if {$time eq ""} {
      continue
    }
    if {[behind_gate [[$inst findITerm CLK] getNet]] eq ""} {
      lappend ungated $time
    } else {
      lappend gated $time
    }
  }
  foreach kind {ungated gated} {
    set values [set $kind]
    if {[llength $values] == 0} {
      continue
    }
    set sorted [lsort -real $values]
    utl::info FLW 994 [format "Region %d %s: %d registers sampled, %.1f to %.1f ps, mean %.1f ps." \
      $region $kind [llength $values] [lindex $sorted 0] [lindex $sorted end] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Delay of the new buffer and of the wire to it, a linear estimate that
# picks a candidate net for each tap. All taps of a step are placed at once.
# The second round corrects each tap's estimate by the error measured in the
# first, and a tap goes back to its first choice if that came nearer.
set ::tap_buffer_delay 35.0
set ::tap_wire_delay   0.6
set buffer_delay $::tap_buffer_delay

# Candidates are limited to nets that pass within TAP_REACH_UM of the tap,
# or the three nearest, so that no tap hangs a long stub on the trunk.
proc near_candidates {candidates x y reach} {
  set measured {}
  foreach candidate $candidates {
    lappend measured [list {*}$candidate [distance_to [lindex $candidate 0] $x $y]]
  }
  set measured [lsort -real -index 2 $measured]
  set near {}
  foreach candidate $measured {
    if {[lindex $candidate 2] <= $reach || [llength $near] < 3} {
      lappend near [lrange $candidate 0 1]
    }
  }
  return $near
}

proc best_candidate {candidates x y target extra} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net time
    set predicted [expr {$time + $extra + $::tap_wire_delay * [distance_to $net $x $y]}]
    set error [expr {abs($predicted - $target)}]
    if {$best eq "" || $error < [lindex $best 2]} {
      set best [list $net $predicted $error]
    }
  }
  return $best
}

# items: dicts of input (iterm), candidates, x, y, extra, target and measure
# (a command returning the arrival to aim). Returns the items with choice
# (net) and time.
proc batch_taps {items} {
  set placed {}
  foreach item $items {
    dict set item candidates [near_candidates [dict get $item candidates] [dict get $item x] [dict get $item y] \
                                [dict get $item reach]]
    lassign [best_candidate [dict get $item candidates] [dict get $item x] [dict get $item y] \
               [dict get $item target] [dict get $item extra]] net predicted
    [dict get $item input] connect $net
    dict set item first $net
    dict set item predicted $predicted
    lappend placed $item
  }
  estimate_parasitics -placement
  set corrected {}
  foreach item $placed {
    set time [{*}[dict get $item measure]]
    if {$time eq ""} {
      utl::error FLW 987 "No arrival at [dict get $item measure]."
    }
    dict set item first_time $time
    set extra [expr {[dict get $item extra] + $time - [dict get $item predicted]}]
    set net [lindex [best_candidate [dict get $item candidates] [dict get $item x] [dict get $item y] \
                       [dict get $item target] $extra] 0]
    [dict get $item input] connect $net
    dict set item choice $net
    lappend corrected $item
  }
  estimate_parasitics -placement
  set result {}
  set reverted 0
  foreach item $corrected {
    set time [{*}[dict get $item measure]]
    set target [dict get $item target]
    if {$time eq "" || abs([dict get $item first_time] - $target) < abs($time - $target)} {
      [dict get $item input] connect [dict get $item first]
      dict set item choice [dict get $item first]
      set time [dict get $item first_time]
      set reverted 1
    }
    dict set item time $time
    lappend result $item
  }
  if {$reverted} {
    estimate_parasitics -placement
  }
  return $result
}

# ----------------------------------------------------------------------------
# Regional roots
# ----------------------------------------------------------------------------

# Each region's gate copies and its ungated buffer take their clock from the
# trunk net one level up (the leaf buffer's input), the leaf or a net of the
# region's ungated tree, at the one that lands their registers nearest the
# mean. The gated trees differ in size, so they differ in insertion.
# With through_gates, the registers behind clock gates that hang on the tree
# count as well.
proc tree_registers {net {through_gates 0}} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_tree_cell $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend pins [iterm_name $iterm]
      }
    }
  }
  return $pins
}

# About 24 registers spread over the list
proc register_sample {registers} {
  set step [expr {max(1, [llength $registers] / 24)}]
  set sample {}
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    lappend sample [lindex $registers $index]
  }
  return $sample
}

proc sample_mean {names clock} {
  set sum 0.0
  set count 0
  foreach name $names {
    set time [arrival $name $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

set roots {}
dict for {region entry} $::core_leaves {
  lassign $entry leaf_net path
  set parent [lindex $path end-1]
  set leaf_time [arrival [iterm_name [driver_of $leaf_net]] $clock]
  set parent_time [arrival [iterm_name [driver_of $parent]] $clock]
  set gate_candidates [concat [list [list $parent $parent_time]] [dict get $tree_candidates $region]]
  set buffer_candidates [list [list $parent $parent_time] [list $leaf_net $leaf_time]]
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # The ungated buffer cannot take a net of its own tree.
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm GCLK] getNet]
      set candidates $gate_candidates
    } elseif {[string match clkbuf_core_ungated* [$inst getName]]} {
      set out [[$inst findITerm Y] getNet]
      set candidates $buffer_candidates
    } else {
      continue
    }
    set registers [tree_registers $out]
    if {[llength $registers] == 0} {
      continue
    }
    set sample [register_sample $registers]
    set now [sample_mean $sample $clock]
    if {$now eq ""} {
      continue
    }
    lassign [iterm_point $iterm] x y
    lappend roots [dict create input $iterm candidates $candidates x $x y $y \
                     extra [expr {$now - $leaf_time}] target $mean reach $::env(TAP_REACH_UM) \
                     measure [list sample_mean $sample $clock] label [$inst getName] out $out]
  }
}
set moved 0
set placed_roots [batch_taps $roots]
foreach root $placed_roots {
  if {[dict get $root choice] ne [lindex [lindex [dict get $root candidates] 0] 0]} {
    incr moved
  }
}
utl::info FLW 997 "[llength $roots] regional roots, $moved fed one level up."


proc sampled_mean {clock} {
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
  return [expr {$sum / $count}]
}

set mean [sampled_mean $clock]
utl::info FLW 998 [format "Mean arrival of %s after the roots: %.1f ps." $clock $mean]

# A small gated tree can land early even from the latest net within reach,
# since its gate and its one or two tree levels are all that follow. Each
# root still more than ROOT_BALANCE_PS before the mean after the roots gets
# a clock buffer in front of its gate (or ungated buffer), at most
# ROOT_BALANCE_BUFFERS in all, where one buffer's delay (about
# ROOT_BALANCE_DELAY_PS) brings it nearer the mean. A root that lands as late
# is offered its candidates once more with the measured error. The mean is
# then measured again for the macro taps. With a 20 ps bar and a 35 ps
# estimate, the buffers (some 50 ps each) overshot and the roots' spread
# stayed as it was (run top-cts-i).
set balance_master [[ord::get_db] findMaster $::env(ROOT_BALANCE_BUFFER)]
set balance_limit  $::env(ROOT_BALANCE_PS)
# A buffer in front of an ungated buffer also delays the gates hung on its
# tree. With ROOT_BALANCE_THROUGH_GATES each root is judged by every register
# below it: judged by its own 9 registers, region 5's ungated buffer took two
# buffers (46 ps) that delayed the 877 gated registers below it up to 637 ps
# (run top-route-i; trial top-cts-k).
set balanced_roots {}
foreach root $placed_roots {
  dict set root buffers 0
  if {$::env(ROOT_BALANCE_THROUGH_GATES)} {
    dict set root measure [list sample_mean [register_sample [tree_registers [dict get $root out] 1]] $clock]
  }
  lappend balanced_roots $root
}
# An edit drops the estimated wire of each net that it touches until the
# next estimate_parasitics, and every later root on that net then reads
# early (11.6 ps for one pin on clknet_core_ungated5). With
# ROOT_BALANCE_MEASURE_FIRST, all roots of a round are measured before the
# round's first edit.
for {set round 1} {$round <= $::env(ROOT_BALANCE_BUFFERS)} {incr round} {
  set changed 0
  set next {}
  set measured {}
  if {$::env(ROOT_BALANCE_MEASURE_FIRST)} {
    foreach root $balanced_roots {
      lappend measured [{*}[dict get $root measure]]
    }
  }
  foreach root $balanced_roots {
    if {$::env(ROOT_BALANCE_MEASURE_FIRST)} {
      set time [lindex $measured [llength $next]]
    } else {
      set time [{*}[dict get $root measure]]
    }
    if {$time ne "" && $mean - $time > $balance_limit \
          && abs($time + $::env(ROOT_BALANCE_DELAY_PS) - $mean) < $mean - $time} {
      set input [dict get $root input]
      set source [$input getNet]
      set label [string map {/ _ [ _ ] _ \\ {}} [dict get $root label]]_$round
      set buffer [odb::dbInst_create $block $balance_master clkbuf_balance_$label]
      set net [odb::dbNet_create $block clknet_balance_$label]
      $net setSigType CLOCK
      foreach pin [$buffer getITerms] {
        if {[$pin isOutputSignal]} {
          $pin connect $net
        } elseif {[$pin isInputSignal]} {
          set buffer_input $pin
        }
      }
      $input connect $net
      $buffer_input connect $source
      $buffer setLocation [expr {round([dict get $root x])}] [expr {round([dict get $root y])}]
      $buffer setPlacementStatus PLACED
      dict set root input $buffer_input
      dict incr root buffers
      incr changed
    } elseif {$time ne "" && $time - $mean > $balance_limit && [dict get $root buffers] == 0} {
      # The estimate's error at the present net corrects it for the others.
      set current [[dict get $root input] getNet]
      foreach candidate [dict get $root candidates] {
        lassign $candidate net net_time
        if {$net eq $current} {
          set extra [expr {$time - $net_time \
                             - $::tap_wire_delay * [distance_to $net [dict get $root x] [dict get $root y]]}]
          lassign [best_candidate [dict get $root candidates] [dict get $root x] [dict get $root y] \
                     $mean $extra] choice predicted
          if {$choice ne $current && abs($predicted - $mean) < $time - $mean} {
            [dict get $root input] connect $choice
            incr changed
          }
          break
        }
      }
    }
    lappend next $root
  }
  set balanced_roots $next
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
  utl::info FLW 908 "Root balance round $round: $changed roots delayed or moved."
}
set early 0
set late 0
foreach root $balanced_roots {
  set time [{*}[dict get $root measure]]
  if {$time eq ""} {
    continue
  }
  if {$mean - $time > $balance_limit} {
    incr early
  } elseif {$time - $mean > $balance_limit} {
    incr late
  }
}
utl::info FLW 909 "After the root balance: $early roots more than $balance_limit ps early, $late as late."
set mean [sampled_mean $clock]
utl::info FLW 998 [format "Mean arrival of %s after the root balance: %.1f ps." $clock $mean]

set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set taps {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]

  if {$pin_name eq "ch_clk"} {
    $iterm connect [$block findNet $net_name]
    continue
  }

  lassign [iterm_point $iterm] x y
  set region [region_of $x]
  if {[[$inst getMaster] getName] eq "fetch_channel"} {
    set target [expr {$mean - [view_insertion $pin_name]}]
    set candidates [concat [dict get $trunk_candidates $region] [dict get $tree_candidates $region]]
  } else {
    set target $mean
    set candidates [dict get $tree_candidates $region]
  }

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
  set extra $buffer_delay

  # An SRAM's clock pin is at the north end of its channel, some 110 um above
  # the trunk, so a second buffer at the channel's foot drives the climb and
  # the tap is taken there.
  if {[[$inst getMaster] getName] ne "fetch_channel"} {
    set foot [odb::dbInst_create $block $buffer_master clkbuf_foot_$name]
    set climb [odb::dbNet_create $block clknet_foot_$name]
    $climb setSigType CLOCK
    foreach pin [$foot getITerms] {
      if {[$pin isOutputSignal]} {
        $pin connect $climb
      } elseif {[$pin isInputSignal]} {
        set foot_input $pin
      }
    }
    $input connect $climb
    set input $foot_input
    set y [expr {[$box yMin] - 2 * $dbu}]
    $foot setLocation $x $y
    $foot setPlacementStatus PLACED
    set extra [expr {2 * $buffer_delay + 20.0}]
  }

  if {[[$inst getMaster] getName] eq "fetch_channel"} {
    set reach $::env(PARTITION_TAP_REACH_UM)
  } else {
    set reach $::env(TAP_REACH_UM)
  }
  lappend taps [dict create input $input candidates $candidates x $x y $y extra $extra reach $reach \
                  target $target measure [list arrival $inst_name/$pin_name $clock] label $inst_name/$pin_name]
}
set taps [batch_taps $taps]

detailed_placement
global_connect

estimate_parasitics -placement
foreach tap $taps {
  set time [{*}[dict get $tap measure]]
  utl::info FLW 985 [format "%s from %s: arrival %s ps, aim %.1f ps." \
    [dict get $tap label] [[dict get $tap choice] getName] $time [dict get $tap target]]
}

# ----------------------------------------------------------------------------
# Scan clock of the APB tree
# ----------------------------------------------------------------------------

# In shift, scan_clk drives the APB tree and the core tree alike, and the
# top's fourth chain runs between core and APB bridge registers. The APB
# bridge stands at the west pins, so its tree is far shorter than the core
# tree. Its root test mux therefore takes scan_clk from region 0 of the core
# tree, which carries scan_clk whenever test_mode selects that input, at the
# net that brings the APB registers level with the core registers. The scan
# path is measured with core_clk, which the same tree carries outside test
# mode.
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
    return ""
  }
  return [expr {$sum / $count}]
}

set scan_net [$block findNet clknet_scan_clk_port]
set apb_input ""
foreach iterm [$scan_net getITerms] {
  if {[string match u_apb_clk_mux/* [[$iterm getInst] getName]]} {
    set apb_input $iterm
  }
}
if {$apb_input eq ""} {
  utl::error FLW 988 "No scan_clk input in u_apb_clk_mux."
}
set ::apb_registers [all_registers -clock apb_clk -clock_pins]
lassign [iterm_point $apb_input] x y
# The trunk's nets on region 0's path are offered as well as its tree: from
# the tree alone the APB registers landed 114 ps after the core mean (run
# top-route-b), from the trunk 7 ps after it (run top-cts-h).
set candidates [concat [dict get $trunk_candidates 0] [dict get $tree_candidates 0]]
set tap [lindex [batch_taps [list [dict create input $apb_input candidates $candidates \
  x $x y $y extra 90.0 reach $::env(TAP_REACH_UM) target $mean measure [list mean_arrival $::apb_registers $clock]]]] 0]
utl::info FLW 989 [format "APB scan input from %s: APB registers at %.1f ps, core %.1f ps." \
  [[dict get $tap choice] getName] [dict get $tap time] $mean]

# ----------------------------------------------------------------------------
# Channel clock registers of the top level
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/cfe_top/channel_clocks.tcl

# ----------------------------------------------------------------------------
# Shift clock of the channels
# ----------------------------------------------------------------------------

# In shift, each switch's test mux puts scan_clk on its partition's channel
# clock pin, while the partition was closed in shift with both pins clocked
# together. The test mux's scan input is therefore fed from the core tree of
# its region at the net that brings the channel clock pin level with the core
# clock pin, measured with core_clk as above.
set scan_taps {}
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
  set region [region_of $x]
  set candidates [concat [dict get $trunk_candidates $region] [dict get $tree_candidates $region]]
  lappend scan_taps [dict create input $scan_input candidates $candidates x $x y $y \
                       extra [expr {2 * $buffer_delay}] target $target reach $::env(TAP_REACH_UM) \
                       measure [list arrival $inst_name/ch_clk $clock] label u_switch$channel]
}
foreach tap [batch_taps $scan_taps] {
  utl::info FLW 992 [format "%s scan input from %s: ch_clk at %.1f ps, core_clk at %.1f ps." \
    [dict get $tap label] [[dict get $tap choice] getName] [dict get $tap time] [dict get $tap target]]
}
estimate_parasitics -placement
