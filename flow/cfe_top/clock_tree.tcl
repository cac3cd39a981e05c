# ============================================================================
# clock_tree.tcl : clock trunks and regional gates ahead of the tree
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/cts_setup.tcl
source $::env(PROJECT_ROOT)/flow/cfe_top/legalize_limits.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::clock_buffer {name x y net_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::trunk_buffers $buffer
  return [list $buffer $net]
}

proc ::buffer_input {buffer} {
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
}

# Buffered wire from a net to a point, with a repeater at least every
# CLOCK_TRUNK_SPAN_UM. Returns the net at the far end.
proc ::trunk_edge {name from_net x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {$::env(CLOCK_TRUNK_SPAN_UM) * $dbu}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / $span)))}]
  set net $from_net
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set share [expr {double($segment) / $segments}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    set suffix [expr {$segment == $segments ? "" : "_r$segment"}]
    lassign [clock_buffer clkbuf_${name}${suffix} $x $y clknet_${name}${suffix}] buffer next
    [buffer_input $buffer] connect $net
    set net $next
  }
  return $net
}

# Balanced binary tree over leaf points on one line, from a root net at
# (x, y). Each node stands midway between its two halves' nodes, so every
# leaf lies the same wire length from the tree's centre. Returns a dict of
# leaf index to {net path}, where path lists the nets from the root down.
proc ::line_tree {name root_net root_x root_y xs tree_y} {
  set centre [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set net [trunk_edge ${name}_c $root_net $root_x $root_y $centre $tree_y]
  return [line_branch ${name}_c $net $centre $tree_y $xs 0 [list $net]]
}

proc ::line_branch {name net x y xs first path} {
  if {[llength $xs] == 1} {
    return [dict create $first [list $net $path]]
  }
  set half [expr {[llength $xs] / 2}]
  set result {}
  foreach part [list [lrange $xs 0 [expr {$half - 1}]] [lrange $xs $half end]] \
          offset [list 0 $half] side {w e} {
    if {[llength $part] == 1} {
      set child_x [lindex $part 0]
    } else {
      set child_x [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    }
    set child [trunk_edge ${name}$side $net $x $y $child_x $y]
    set result [dict merge $result \
      [line_branch ${name}$side $child $child_x $y $part [expr {$first + $offset}] [concat $path [list $child]]]]
  }
  return $result
}

proc ::centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

set ::trunk_buffers {}

# ----------------------------------------------------------------------------
# Macro clock pins held off
# ----------------------------------------------------------------------------

# SRAM and partition clock pins are tapped after the tree (macro_clocks.tcl)
# from the level that lands their registers on the top's.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { set pins {clk} }
    fetch_channel    { set pins {core_clk ch_clk} }
    default          { continue }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 960 "[$inst getName]/$pin has no clock net."
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 961 "[llength $::macro_clock_pins] macro clock pins held off the tree."

# ----------------------------------------------------------------------------
# scan_clk port buffer
# ----------------------------------------------------------------------------

set scan_net [$block findNet scan_clk]
set scan_port [lindex [$scan_net getBTerms] 0]
set pin_box [$scan_port getBBox]
lassign [clock_buffer clkbuf_scan_clk_port [expr {[$core xMin] + 0.5 * $dbu}] [$pin_box yMin] clknet_scan_clk_port] \
  scan_buffer scan_buffered
foreach iterm [loads_of $scan_net] {
  $iterm connect $scan_buffered
}
[buffer_input $scan_buffer] connect $scan_net

# ----------------------------------------------------------------------------
# Core clock regions
# ----------------------------------------------------------------------------

# The die is cut into one column per partition, each from the middle of the
# gap west of its partition to the middle of the gap east of it (the end
# columns reach the die's edges), with one leaf driver over the partition's
# centre in the middle of the logic band. Every register and clock gate is
# served by the leaf of the column that it stands in.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fetch_channel"} {
    lappend partitions [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set regions [llength $partitions]
set ::region_pitch [expr {double([lindex $partitions 1 0] - [lindex $partitions 0 0])}]
set gap [expr {$::region_pitch - ([lindex $partitions 0 1] - [lindex $partitions 0 0])}]
set ::region_origin [expr {[lindex $partitions 0 0] - $gap / 2.0}]
set ::region_count $regions
set band_y [expr {$::env(CLOCK_TRUNK_Y_UM) * $dbu}]
proc ::region_of {x} {
  return [expr {max(0, min($::region_count - 1, int(floor(($x - $::region_origin) / $::region_pitch))))}]
}

set leaf_xs {}
foreach partition $partitions {
  lappend leaf_xs [expr {([lindex $partition 0] + [lindex $partition 1]) / 2.0}]
}

set root_net [$block findNet core_root_clk]
set root_driver [driver_of $root_net]
lassign [[$root_driver getInst] getLocation] root_x root_y
set root_sinks [loads_of $root_net]

# ----------------------------------------------------------------------------
# Clock gates, one copy per region
# ----------------------------------------------------------------------------

set gates {}
foreach iterm $root_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Registers in the SRAM row's channels (above the second
# CLOCK_GATE_SPLIT_Y_UM) get gate copies of their own, apart from the logic
# band's, and so do those in the partition gaps and the port strip (below
# the first). With CLOCK_GAP_COPIES, the latter get one copy for each gap, at
# the gap's head, since a region's south part holds two half gaps 70 um
# apart.
set ::gap_xs [list [expr {([$core xMin] + [lindex $partitions 0 0]) / 2.0}]]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  lappend ::gap_xs [expr {([lindex $partitions [expr {$index - 1}] 1] + [lindex $partitions $index 0]) / 2.0}]
}
lappend ::gap_xs [expr {([lindex $partitions end 1] + [$core xMax]) / 2.0}]
proc ::nearest_gap {x} {
  set best 0
  for {set index 1} {$index < [llength $::gap_xs]} {incr index} {
    if {abs($x - [lindex $::gap_xs $index]) < abs($x - [lindex $::gap_xs $best])} {
      set best $index
    }
  }
  return $best
}
set split_ys {}
foreach split $::env(CLOCK_GATE_SPLIT_Y_UM) {
  lappend split_ys [expr {$split * $dbu}]
}
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set ::regional_gates {}
set clones 0
set enable_master [[ord::get_db] findMaster $::env(GAP_ENABLE_BUFFER)]
set enable_buffers 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set by_region {}
  foreach iterm [loads_of $gated] {
    lassign [[$iterm getInst] getLocation] x y
    set level 0
    foreach split $split_ys {
      incr level [expr {$y >= $split}]
    }
    if {$level == 0 && $::env(CLOCK_GAP_COPIES)} {
      dict lappend by_region [list gap [nearest_gap $x]] $iterm
    } else {
      dict lappend by_region [list [region_of $x] $level] $iterm
    }
  }
  set first 1
  foreach key [lsort [dict keys $by_region]] {
    set sinks [dict get $by_region $key]
    lassign $key region north
    set place {}
    if {$region eq "gap"} {
      set gap_x [lindex $::gap_xs $north]
      set place [list [expr {round($gap_x)}] [expr {round([lindex $split_ys 0] + 2 * $dbu)}]]
      set region [region_of $gap_x]
      set north gap$north
    }
    if {$first} {
      set copy $gate
      set copy_net $gated
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_region${region}_$north]
      set copy_net [odb::dbNet_create $block [$gated getName]_region${region}_$north]
      $copy_net setSigType CLOCK
      foreach pin [$gate getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin isOutputSignal] || [[$pin getMTerm] getName] eq "CLK"} {
          continue
        }
        [$copy findITerm [[$pin getMTerm] getName]] connect $pin_net
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $sinks {
        $sink connect $copy_net
      }
      incr clones
    }
    # A gap's gate stands some 50 um down the gap from the logic band, where
    # no repeater of its scan enable can stand beside the partitions: the
    # wire to three gaps' gates reached 500 ps of slew (run top-route-d). Its
    # scan enable is buffered at the gap's head, in the logic band's reach.
    if {$place ne {}} {
      set enable [$copy findITerm SE]
      set enable_net [$enable getNet]
      if {$enable_net ne "NULL"} {
        set buffer [odb::dbInst_create $block $enable_master [$copy getName]_se_buf]
        set net [odb::dbNet_create $block [$copy getName]_se]
        foreach pin [$buffer getITerms] {
          if {[$pin isOutputSignal]} {
            $pin connect $net
          } elseif {[$pin isInputSignal]} {
            $pin connect $enable_net
          }
        }
        $enable connect $net
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        incr enable_buffers
      }
    }
    # Each copy drives its own tree, so it takes the stronger gate.
    $copy swapMaster $gate_master
    lappend ::regional_gates [list $region $copy $copy_net $place]
  }
}
utl::info FLW 962 "[llength $gates] clock gates, $clones regional copies added."
utl::info FLW 910 "$enable_buffers gap gates' scan enables buffered at the gaps' heads."

# ----------------------------------------------------------------------------
# Core trunk
# ----------------------------------------------------------------------------

# From the root test mux at the west pins along the logic band to the die's
# centre, then a balanced binary tree to the leaf drivers.
$root_driver disconnect
set root_start [odb::dbNet_create $block core_root_clk_trunk]
$root_start setSigType CLOCK
$root_driver connect $root_start
foreach iterm $root_sinks {
  $iterm disconnect
}
# The mux's own gate is weak, so the trunk's first buffer stands beside it.
lassign [clock_buffer clkbuf_core_root [expr {$root_x + 1.0 * $dbu}] $root_y clknet_core_root] root_buffer root_net_out
[buffer_input $root_buffer] connect $root_start
set ::core_leaves [line_tree core $root_net_out $root_x $root_y $leaf_xs $band_y]

# Each leaf drives its region's clock gates and ungated registers. With
# CLOCK_GATES_AT = leaf, the gates stand beside the leaf and the ungated
# registers hang on a buffer of their own. With sinks, each gate stands
# amid its registers and the tree builder grows the leaf's tree over the
# gates and the ungated registers together.
set ::leaf_nets {}
set ::ungated_nets {}
set ::gated_nets {}
set gates_at $::env(CLOCK_GATES_AT)
dict for {region entry} $::core_leaves {
  lassign $entry leaf_net path
  dict set ::leaf_nets $region $leaf_net
  if {$gates_at eq "leaf"} {
    set leaf_x [lindex $leaf_xs $region]
    lassign [clock_buffer clkbuf_core_ungated$region $leaf_x [expr {$band_y + 2 * $dbu}] clknet_core_ungated$region] \
      buffer ungated
    [buffer_input $buffer] connect $leaf_net
    dict set ::ungated_nets $region $ungated
  } else {
    dict set ::ungated_nets $region $leaf_net
  }
}
set step 0
foreach entry $::regional_gates {
  lassign $entry region gate gated place
  if {$place ne ""} {
    $gate setLocation {*}$place
  } elseif {$gates_at eq "leaf"} {
    set leaf_x [lindex $leaf_xs $region]
    set offset [expr {(($step % 6) - 3) * 1.5 * $dbu}]
    set row [expr {(($step / 6) % 6 - 3) * 0.27 * $dbu}]
    $gate setLocation [expr {round($leaf_x + $offset)}] [expr {round($band_y + $row)}]
  } else {
    $gate setLocation {*}[centre_of [loads_of $gated]]
  }
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [dict get $::leaf_nets $region]
  # The tree builder takes its net list as one string, so the names must
  # hold no brackets.
  $gated rename clknet_gated${region}_$step
  lappend ::gated_nets [$gated getName]
  incr step
}
foreach iterm $root_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set region [region_of [lindex [$inst getLocation] 0]]
  $iterm connect [dict get $::ungated_nets $region]
}

# ----------------------------------------------------------------------------
# Channel clock spines
# ----------------------------------------------------------------------------

# mem_hi_clk and mem_lo_clk run from their west pins to a balanced binary
# tree of the same shape on parallel lines, one leaf at each switch, so that
# both sources reach each switch with the same buffering and wire length.
set ::channel_leaves {}
foreach clock {mem_hi_clk mem_lo_clk} line $::env(CHANNEL_SPINE_Y_UM) {
  set port_net [$block findNet $clock]
  set by_switch {}
  foreach iterm [loads_of $port_net] {
    if {![regexp {^u_switch([0-9]+)/} [[$iterm getInst] getName] - channel]} {
      utl::error FLW 963 "$clock reaches [[$iterm getInst] getName] outside the switches."
    }
    dict lappend by_switch $channel $iterm
  }
  set xs {}
  foreach channel [lsort -integer [dict keys $by_switch]] {
    lappend xs [lindex [centre_of [dict get $by_switch $channel]] 0]
  }
  set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
  set spine_y [expr {$line * $dbu}]
  foreach iterm [loads_of $port_net] {
    $iterm disconnect
  }
  lassign [clock_buffer clkbuf_${clock}_root [expr {[$core xMin] + 1.0 * $dbu}] [$pin_box yMin] clknet_${clock}_root] \
    spine_buffer spine_start
  [buffer_input $spine_buffer] connect $port_net
  set leaves [line_tree $clock $spine_start [$core xMin] [$pin_box yMin] $xs $spine_y]
  dict for {index entry} $leaves {
    set channel [lindex [lsort -integer [dict keys $by_switch]] $index]
    foreach iterm [dict get $by_switch $channel] {
      $iterm connect [lindex $entry 0]
    }
    dict set ::channel_leaves $clock $channel [lindex $entry 0]
  }
}

# ----------------------------------------------------------------------------
# Legalise and fix
# ----------------------------------------------------------------------------

detailed_placement
foreach buffer $::trunk_buffers {
  $buffer setPlacementStatus FIRM
}
utl::info FLW 964 "[llength $::trunk_buffers] trunk and spine buffers placed and fixed."

# The tree builder grows only the regional trees: each region's ungated
# net, each regional clock gate's net and the APB root.
set tree_roots {}
foreach net [concat [dict values $::ungated_nets]] {
  lappend tree_roots [$net getName]
}
set ::env(CTS_ARGS) [list -clk_nets [concat $tree_roots $::gated_nets apb_root_clk] \
                          -sink_clustering_enable -repair_clock_nets]
if {[info exists ::env(CLOCK_TREE_BUFFERS)] && $::env(CLOCK_TREE_BUFFERS) ne ""} {
  lappend ::env(CTS_ARGS) -buf_list $::env(CLOCK_TREE_BUFFERS)
}
