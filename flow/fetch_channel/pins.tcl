# ============================================================================
# pins.tcl : fetch_channel pin order on the south and north edges
# ============================================================================

# The partition sits just above the top's port strip, so its AXI pins face
# south in the order of the AXI port list. The descriptor, tile write, slot
# and status pins face the logic band to the north, and the clocks, resets and
# scan pins sit at the west end of the north edge, under the clock spine.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set pin_layer  M5
set edge_margin 1.5

# ----------------------------------------------------------------------------
# Free M5 tracks
# ----------------------------------------------------------------------------

# Tracks over the grid's M5 straps are kept free so that every pin can be
# reached from inside the core.
set layer  [[ord::get_db_tech] findLayer $pin_layer]
set strap_keepout [expr {round(0.15 * $dbu)}]
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend blocked [list [expr {[$box xMin] - $strap_keepout}] [expr {[$box xMax] + $strap_keepout}]]
      }
    }
  }
}

set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  set free 1
  foreach span $blocked {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Port names of a scalar or of a bus from bit 0 upwards.
proc port_bits {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places the ports in order, west to east, on free tracks between two x
# positions (um), spread evenly. Hooks run inside a procedure, so the tracks
# come as an argument.
proc place_row {block tracks layer names edge from to} {
  set dbu [$block getDbUnitsPerMicron]
  set lower [expr {round($from * $dbu)}]
  set upper [expr {round($to * $dbu)}]
  set slots {}
  foreach x $tracks {
    if {$x >= $lower && $x <= $upper} {
      lappend slots $x
    }
  }
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "pins: $count pins do not fit between $from and $to um"
  }
  set die [$block getDieArea]
  set y [expr {$edge eq "south" ? 0.0 : double([$die yMax]) / $dbu}]
  for {set index 0} {$index < $count} {incr index} {
    set slot [expr {$count == 1 ? 0 : round(double($index) * ([llength $slots] - 1) / ($count - 1))}]
    set x [expr {double([lindex $slots $slot]) / $dbu}]
    place_pin -pin_name [lindex $names $index] -layer $layer \
      -location [list $x $y] -force_to_die_boundary
  }
}

proc expand {block groups} {
  set names {}
  foreach group $groups {
    lappend names {*}[port_bits $block $group]
  }
  return $names
}

# ----------------------------------------------------------------------------
# South edge: AXI read port
# ----------------------------------------------------------------------------

set axi_order {
  axi_arvalid axi_arready axi_araddr axi_arlen axi_arsize axi_arburst
  axi_rvalid axi_rready axi_rdata axi_rresp axi_rlast
}
place_row $block $tracks $pin_layer [expand $block $axi_order] south $edge_margin [expr {$width - $edge_margin}]

# ----------------------------------------------------------------------------
# North edge: clocks, resets and scan at the west end
# ----------------------------------------------------------------------------

set clock_order {
  core_clk ch_clk core_rst_n mem_rst_n test_mode scan_en scan_in scan_out
}
set clock_names [expand $block $clock_order]
set clock_end [expr {$edge_margin + 0.4 * [llength $clock_names]}]
place_row $block $tracks $pin_layer $clock_names north $edge_margin $clock_end

# ----------------------------------------------------------------------------
# North edge: descriptor, slot, tile write and status
# ----------------------------------------------------------------------------

set core_order {
  desc_valid desc_ready desc_flush desc_addr slot_open slot_gen
  wr_valid wr_ready wr_slot wr_row wr_data
  stat_ch_ready stat_resp_err stat_last_err
}
place_row $block $tracks $pin_layer [expand $block $core_order] north [expr {$clock_end + 1.0}] [expr {$width - $edge_margin}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    error "pins: port [$bterm getName] has no place in the pin order"
  }
}
