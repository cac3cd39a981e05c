# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
#
# openroad -exit -no_init scripts/check_floorplan.tcl, with
#   CHECK_ODB       placed database
#   CHECK_LEVEL     fetch_channel or cfe_top
#   CHECK_SETTINGS  lines "NAME: value" from make print-NAME (MAX_ROUTING_LAYER,
#                   IO_PLACER_H, IO_PLACER_V, SCAN_CHAIN_ROOTS, SCAN_CHAIN_BITS)
#   CHECK_FAULT     optional: plant one fault in memory first (pin_side,
#                   pin_order, chain, orientation, layer, gap), to show that the
#                   check fails on it
# Prints PASS or FAIL per item and exits 1 on any failure.

set failures 0
proc result {ok item {detail ""}} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $item $detail"
  } else {
    puts "FAIL $item $detail"
    incr failures
  }
}

foreach variable {CHECK_ODB CHECK_LEVEL CHECK_SETTINGS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL setup $variable is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {fetch_channel cfe_top}} {
  puts "FAIL setup unknown level $level"
  exit 1
}

set settings [dict create SCAN_CHAIN_BITS ""]
foreach line [split $::env(CHECK_SETTINGS) \n] {
  if {[regexp {^(\w+):\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name {MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V SCAN_CHAIN_ROOTS} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    puts "FAIL setup setting $name missing"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

# Layers: signal routing limit, and the layer of the supply pins that the
# level above joins. Utilization: the design as synthesized (with scan flops),
# and the placed design with the flow's buffers.
if {$level eq "fetch_channel"} {
  set routing_layer M6
  set supply_layer  M6
  set start_utilization {0.55 0.61}
  set placed_utilization_max 0.70
  set chain_count 2
} else {
  set routing_layer M7
  set supply_layer  M9
  set start_utilization {0.0 1.0}
  set placed_utilization_max 0.75
  set chain_count 4
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return ""
  }
  return [lindex [[lindex $bpins 0] getBoxes] 0]
}

proc pin_layer {bterm} {
  set bpins [$bterm getBPins]
  return [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
}

# Edge of the die that a pin touches.
proc pin_side {bterm} {
  upvar #0 die die
  set box [pin_box $bterm]
  if {$box eq ""} {
    return none
  }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc pin_position {bterm} {
  set box [pin_box $bterm]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ports of a scalar or bus, bit 0 first.
proc port_bits {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list [$block findBTerm $name]]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc swap_pin_shapes {first second} {
  upvar #0 tech tech
  set first_pin  [lindex [$first getBPins] 0]
  set second_pin [lindex [$second getBPins] 0]
  set first_box  [pin_box $first]
  set second_box [pin_box $second]
  set first_layer  [$tech findLayer [pin_layer $first]]
  set second_layer [$tech findLayer [pin_layer $second]]
  foreach old [$first_pin getBoxes] { odb::dbBox_destroy $old }
  foreach old [$second_pin getBoxes] { odb::dbBox_destroy $old }
  odb::dbBox_create $first_pin  $second_layer [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]
  odb::dbBox_create $second_pin $first_layer  [$first_box xMin]  [$first_box yMin]  [$first_box xMax]  [$first_box yMax]
}

# AXI port list with the width of each field per channel
set axi_fields {
  axi_arvalid 1  axi_arready 1  axi_araddr 32  axi_arlen 8  axi_arsize 3  axi_arburst 2
  axi_rvalid  1  axi_rready  1  axi_rdata 128  axi_rresp 2  axi_rlast 1
}
set axi_order [dict keys $axi_fields]

# Top pins of channel i's AXI and rate group, or of engine slice i, in the
# order in which they run west to east.
proc south_group {block kind channel} {
  upvar #0 axi_fields axi_fields
  if {$kind eq "channel"} {
    set fields [concat $axi_fields {rate_lo 1 rate_ack 1}]
  } else {
    set fields {tile_data 128 code_data 32 pos_data 32}
  }
  set pins {}
  foreach {name width} $fields {
    lappend pins {*}[lrange [port_bits $block $name] [expr {$width * $channel}] [expr {$width * ($channel + 1) - 1}]]
  }
  return $pins
}

proc layer_number {tech name} {
  return [[$tech findLayer $name] getRoutingLevel]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[sinks [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Driver of a net, looking back through buffers.
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
        return [source_of [[$inst findITerm A] getNet]]
      }
      return $iterm
    }
  }
  return ""
}

# Registers kept off the chains: synchronizers and the clock switches
proc is_synchronizer {inst} {
  set module [$inst getModule]
  while {$module ne "NULL"} {
    if {[string match "sync_2ff*" [$module getName]] || [string match "channel_clock_switch*" [$module getName]]} {
      return 1
    }
    set parent_inst [$module getModInst]
    if {$parent_inst eq "NULL"} {
      return 0
    }
    set module [$parent_inst getParent]
  }
  return 0
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
switch -- $fault {
  "" {}
  pin_side {
    set victim [lindex [port_bits $block axi_arvalid] 0]
    set bpin   [lindex [$victim getBPins] 0]
    set box    [pin_box $victim]
    set layer  [$tech findLayer [pin_layer $victim]]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach old [$bpin getBoxes] { odb::dbBox_destroy $old }
    odb::dbBox_create $bpin $layer [$box xMin] [expr {[$die yMax] - $height}] [$box xMax] [$die yMax]
    puts "planted: [$victim getName] moved to the north edge"
  }
  pin_order {
    if {$level eq "fetch_channel"} {
      swap_pin_shapes [lindex [port_bits $block axi_rlast] 0] [lindex [port_bits $block axi_arvalid] 0]
      puts "planted: axi_arvalid and axi_rlast swapped"
    } else {
      set west_group [south_group $block channel 2]
      set east_group [south_group $block channel 5]
      if {[llength $west_group] != 182 || [llength $east_group] != 182} {
        puts "FAIL setup channel groups 2 and 5 incomplete"
        exit 2
      }
      foreach west $west_group east $east_group {
        swap_pin_shapes $west $east
      }
      puts "planted: AXI and rate pins of channels 2 and 5 swapped"
    }
  }
  chain {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        puts "planted: [$inst getName]/SI disconnected"
        break
      }
    }
  }
  orientation {
    set victim ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set victim $inst
        break
      }
    }
    if {$victim eq ""} {
      puts "FAIL setup no SRAM to turn"
      exit 2
    }
    # Macros stand FIRM, which odb refuses to turn. Turning moves the
    # outline, so the SRAM goes back to its own footprint.
    set status [$victim getPlacementStatus]
    set old [$victim getOrient]
    lassign [$victim getLocation] x y
    $victim setPlacementStatus PLACED
    $victim setOrient R180
    $victim setLocation $x $y
    $victim setPlacementStatus $status
    if {[$victim getOrient] ne "R180"} {
      puts "FAIL setup [$victim getName] stays [$victim getOrient]"
      exit 2
    }
    puts "planted: [$victim getName] turned from $old to R180"
  }
  layer {
    dict set settings MAX_ROUTING_LAYER M7
    puts "planted: MAX_ROUTING_LAYER M7"
  }
  gap {
    set victim [$block findInst u_channel4]
    if {$victim eq "NULL"} {
      puts "FAIL setup no u_channel4 to move"
      exit 2
    }
    # Macros stand FIRM, which odb refuses to move.
    set status [$victim getPlacementStatus]
    lassign [$victim getLocation] x y
    $victim setPlacementStatus PLACED
    $victim setLocation [expr {$x + round(5.0 * $dbu)}] $y
    $victim setPlacementStatus $status
    puts "planted: u_channel4 moved 5 um east"
  }
  default {
    puts "FAIL setup unknown fault $fault"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

result [expr {[dict get $settings MAX_ROUTING_LAYER] eq $routing_layer}] routing_layer \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], target $routing_layer"

set top_number [layer_number $tech $routing_layer]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
    continue
  }
  if {[layer_number $tech [pin_layer $bterm]] > $top_number} {
    lappend high_pins [$bterm getName]
  }
}
result [expr {![llength $high_pins]}] pin_layers "[llength $high_pins] signal pins above $routing_layer [lrange $high_pins 0 4]"

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result [expr {$layers eq [list $supply_layer]}] supply_pins/[$net getName] "on [join $layers ,], target $supply_layer"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells that the flow adds carry its own prefixes on the last part of their
# name (a hold buffer inside a module is u_rpath/hold1983); the rest came
# from synthesis and the scan swap. Matched on the whole name, the module's
# hold and tree buffers counted as synthesized, and the partition read 61.6%
# for 55.6% (run checks-k on fc-route-j).
set flow_added {^(place|input|output|rebuffer|split|clone|wire|load_slew|max_cap|max_length|hold|fanout|clkbuf|clkload|delay|TAP|PHY|FILLER|DECAP|scan_out_gate)}
set start_area  0.0
set placed_area 0.0
set cell_count  0
set slvt_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  set leaf [$inst getName]
  regsub {^.*[^\\]/} $leaf {} leaf
  if {![regexp $flow_added $leaf]} {
    set start_area [expr {$start_area + $area}]
  }
}
set core_area 0.0
set macro_area 0.0
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set free_area [expr {$core_area - $macro_area}]
set start  [expr {$start_area / $free_area}]
set placed [expr {$placed_area / $free_area}]
lassign $start_utilization low high
result [expr {$start >= $low && $start <= $high}] start_utilization \
  [format "%.1f%% of %.0f um2 (target %.0f to %.0f%%)" [expr {100 * $start}] $free_area [expr {100 * $low}] [expr {100 * $high}]]
result [expr {$placed <= $placed_utilization_max}] placed_utilization \
  [format "%.1f%% (at most %.0f%%)" [expr {100 * $placed}] [expr {100 * $placed_utilization_max}]]
result [expr {$slvt_count <= 0.25 * $cell_count}] slvt_share \
  [format "%.1f%% of %d cells (at most 25%%)" [expr {100.0 * $slvt_count / max($cell_count, 1)}] $cell_count]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell in the margin between die and core, or over a macro.
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
result [expr {$outside == 0}] core_margin "$outside cells outside the core"

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Standard cells stay clear of every macro by its halo (2 um at least).
set halo [expr {round(2.0 * $dbu)}]
set crowded 0
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      if {![regexp {^(TAP|PHY)} [$inst getName]]} {
        incr crowded
      }
    }
  }
}
result [expr {$crowded == 0}] macro_halo "$crowded cells within 2 um of a macro"

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Fins and gates run one way, so an SRAM may only be mirrored about the
# vertical axis. Partitions stand R0.
set sram_count_target [expr {$level eq "cfe_top" ? 12 : 0}]
set sram_count 0
set turned {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {$master eq "fakeram7_256x256"} {
    incr sram_count
    set allowed {R0 MY}
  } elseif {$master eq "fetch_channel"} {
    set allowed {R0}
  } else {
    lappend turned "[$macro getName]:unknown macro $master"
    continue
  }
  if {[$macro getOrient] ni $allowed} {
    lappend turned "[$macro getName]:[$macro getOrient]"
  }
}
result [expr {![llength $turned] && $sram_count == $sram_count_target}] macro_orientation \
  "$sram_count SRAMs (target $sram_count_target) at R0 or MY, partitions at R0, [llength $macros] macros, off: $turned"

# ----------------------------------------------------------------------------
# Pin sides and order
# ----------------------------------------------------------------------------

proc check_side {block prefixes side} {
  set wrong {}
  foreach bterm [$block getBTerms] {
    foreach prefix $prefixes {
      if {[string match $prefix [$bterm getName]] && [pin_side $bterm] ne $side} {
        lappend wrong "[$bterm getName]:[pin_side $bterm]"
      }
    }
  }
  result [expr {![llength $wrong]}] pin_side/[join $prefixes ,] "target $side, off: [lrange $wrong 0 5]"
}

# True when the pins lie west to east in the given order.
proc check_order {item bterms} {
  set previous -1
  set ok 1
  foreach bterm $bterms {
    set x [lindex [pin_position $bterm] 0]
    if {$x <= $previous} {
      set ok 0
      set detail "[$bterm getName] lies west of its predecessor"
      break
    }
    set previous $x
  }
  result $ok $item [expr {$ok ? "[llength $bterms] pins" : $detail}]
}

if {$level eq "fetch_channel"} {
  check_side $block {axi_*} south
  check_side $block {desc_* wr_* slot_* stat_*} north
  check_side $block {core_clk ch_clk core_rst_n mem_rst_n test_mode scan_en scan_in* scan_out*} north

  set ordered {}
  foreach name $axi_order {
    lappend ordered {*}[port_bits $block $name]
  }
  check_order pin_order/axi $ordered

  # Clocks, resets and scan within the western fifth of the north edge.
  set far {}
  set limit [expr {[$die xMin] + 0.2 * [$die dx]}]
  foreach name {core_clk ch_clk core_rst_n mem_rst_n test_mode scan_en scan_in scan_out} {
    foreach bterm [port_bits $block $name] {
      if {[lindex [pin_position $bterm] 0] > $limit} {
        lappend far [$bterm getName]
      }
    }
  }
  result [expr {![llength $far]}] pin_side/clock_corner "east of [format %.1f [um $limit]] um: $far"
} else {
  check_side $block {axi_* rate_* code_* tile_* pos_*} south
  check_side $block {apb_* *_clk *_rst_n test_mode scan_en scan_in* scan_out*} west

  # Channel i's AXI and rate pins, then engine slice i, west to east, every
  # pin in the order of its neighbour's port list
  set sequence {}
  set incomplete {}
  for {set channel 0} {$channel < 8} {incr channel} {
    foreach {kind size} {channel 182 slice 192} {
      set group [south_group $block $kind $channel]
      if {[llength $group] != $size} {
        lappend incomplete "$kind $channel:[llength $group]/$size"
        continue
      }
      foreach bterm $group {
        lappend sequence [list $bterm "$kind $channel"]
      }
      set span($kind,$channel) [list [lindex [pin_position [lindex $group 0]] 0] [lindex [pin_position [lindex $group end]] 0]]
    }
  }
  set detail ""
  if {[llength $incomplete]} {
    set detail "groups short of pins: $incomplete"
    set sequence {}
  }
  set previous ""
  foreach entry $sequence {
    lassign $entry bterm group
    set x [lindex [pin_position $bterm] 0]
    if {$previous ne "" && $x <= [lindex $previous 2]} {
      set detail [format "%s (%s) at %.3f um lies west of %s (%s) at %.3f um" \
        [$bterm getName] $group [um $x] [[lindex $previous 0] getName] [lindex $previous 1] [um [lindex $previous 2]]]
      break
    }
    set previous [list $bterm $group $x]
  }

  # Engine control pins within slice 3 or 4, between the channel groups
  if {$detail eq ""} {
    set strays {}
    set control_count 0
    foreach name {code_valid code_ready code_layer tile_valid tile_first pos_valid pos_last} {
      foreach bterm [port_bits $block $name] {
        incr control_count
        set x [lindex [pin_position $bterm] 0]
        set in_slice 0
        foreach channel {3 4} {
          if {$x > [lindex $span(channel,$channel) 1] && $x < [lindex $span(channel,[expr {$channel + 1}]) 0]} {
            set in_slice 1
          }
        }
        if {!$in_slice} {
          lappend strays [$bterm getName]
        }
      }
    }
    if {[llength $strays] || $control_count != 9} {
      set detail "$control_count engine control pins (target 9), outside slices 3 and 4: [lrange $strays 0 4]"
    }
  }
  result [expr {$detail eq ""}] pin_order/south \
    [expr {$detail eq "" ? "[llength $sequence] pins in 16 groups, channel 0 to slice 7" : $detail}]
}

# ----------------------------------------------------------------------------
# Port buffer strip (top)
# ----------------------------------------------------------------------------

if {$level eq "cfe_top"} {
  set partitions [lsearch -all -inline -glob [lmap macro $macros {$macro getName}] u_channel*]
  set strip_top [$die yMax]
  foreach macro $macros {
    if {[string match u_channel* [$macro getName]]} {
      set strip_top [expr {min($strip_top, [[$macro getBBox] yMin])}]
    }
  }
  set strip_height [um [expr {$strip_top - [$core yMin]}]]
  result [expr {[llength $partitions] == 8 && $strip_height >= 2.0 && $strip_height <= 5.0}] port_strip \
    [format "%d partitions, strip %.2f um high (2 to 5)" [llength $partitions] $strip_height]

  # The gaps between partitions carry the engine slices from the logic band
  # down to the strip and hold no AXI wiring. Every cell between an AXI pin
  # and its partition pin (port buffer, hold buffer or tie cell) and every
  # cell on a rate pin's own net stands in the strip under the partition row.
  set row_top [$die yMin]
  foreach macro $macros {
    if {[string match u_channel* [$macro getName]]} {
      set row_top [expr {max($row_top, [[$macro getBBox] yMax])}]
    }
  }
  set strays {}
  set in_gaps 0
  set kinds {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(axi|rate)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    set cells {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          if {$index == 0} {
            lappend strays "[$bterm getName]:unbuffered"
          }
          continue
        }
        if {$inst in $cells} {
          continue
        }
        lappend cells $inst
        if {[string match axi_* [$bterm getName]] && [is_buffer $inst]} {
          set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "Y" : "A"}]]
          if {[$other getNet] ne "NULL" && [$other getNet] ni $nets} {
            lappend nets [$other getNet]
          }
        }
      }
    }
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box yMax] <= $strip_top} {
        continue
      }
      lappend strays "[$bterm getName]:[$inst getName]"
      dict incr kinds [expr {[string match TIE* [[$inst getMaster] getName]] ? "tie" : [is_buffer $inst] ? "buffer" : "other"}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set partition_column 0
      foreach macro $macros {
        set partition [$macro getBBox]
        if {[string match u_channel* [$macro getName]] && $x >= [$partition xMin] && $x <= [$partition xMax]} {
          set partition_column 1
        }
      }
      if {!$partition_column && [$box yMin] < $row_top} {
        incr in_gaps
      }
    }
  }
  result [expr {![llength $strays]}] port_strip_buffers \
    "[llength $strays] cells of AXI and rate nets off the strip, $in_gaps in the gaps {$kinds}: [lrange $strays 0 4]"

  # Partitions in a row on one baseline
  set row_ok 1
  set detail ""
  set gaps {}
  for {set channel 1} {$channel < 8} {incr channel} {
    set west [$block findInst u_channel[expr {$channel - 1}]]
    set east [$block findInst u_channel$channel]
    if {$west eq "NULL" || $east eq "NULL"} {
      set row_ok 0
      set detail "u_channel$channel missing"
      set gaps {}
      break
    }
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend gaps [list $gap u_channel[expr {$channel - 1}] u_channel$channel]
    if {[[$east getBBox] yMin] != [[$west getBBox] yMin]} {
      set row_ok 0
      set detail "u_channel$channel off the baseline of u_channel[expr {$channel - 1}]"
    }
  }
  result $row_ok partition_row $detail

  # Channels between neighbouring partitions at most 12 um wide. A negative
  # gap is an overlap or a partition out of the west-to-east order.
  if {[llength $gaps] == 7} {
    lassign [lindex [lsort -real -index 0 $gaps] end] widest west east
    lassign [lindex [lsort -real -index 0 $gaps] 0] narrowest
    result [expr {$widest <= 12.0 && $narrowest >= 0.0}] partition_gaps \
      [format "widest %.3f um (%s to %s), narrowest %.3f um, at most 12" $widest $west $east $narrowest]
  } else {
    result 0 partition_gaps "partitions missing"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chain_roots [dict get $settings SCAN_CHAIN_ROOTS]
set chain_bits  [dict get $settings SCAN_CHAIN_BITS]
if {$chain_bits eq ""} {
  for {set chain 0} {$chain < [llength $chain_roots]} {incr chain} {
    lappend chain_bits $chain
  }
}
result [expr {[llength $chain_roots] == $chain_count}] chain_count \
  "[llength $chain_roots] chains set, target $chain_count"

# Clock root of a register, through buffers, inverters and clock gates.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set input ""
      if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set input [$inst findITerm A]
      }
      if {$input ne "" && [$input getNet] ne "NULL"} {
        return [clock_root [$input getNet]]
      }
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return undriven
}

# Registers outside synchronizers must all be scan flops.
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[is_synchronizer $inst]} {
      lappend plain "[$inst getName]:scanned synchronizer"
    }
    lappend scan_flops $inst
  } elseif {![is_synchronizer $inst]} {
    lappend plain [$inst getName]
  }
}
result [expr {![llength $plain]}] scan_coverage "[llength $scan_flops] scan flops, [llength $plain] others: [lrange $plain 0 4]"

set scan_enable_port [$block findBTerm scan_en]
set on_chain [dict create]
for {set chain 0} {$chain < [llength $chain_roots]} {incr chain} {
  set bit   [lindex $chain_bits $chain]
  set roots [lindex $chain_roots $chain]
  set item  chain/$chain
  set input [$block findBTerm "scan_in\[$bit\]"]
  set output [$block findBTerm "scan_out\[$bit\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    result 0 $item "scan ports of bit $bit missing"
    continue
  }

  set length 0
  set net [$input getNet]
  set problem ""
  set last ""
  while {1} {
    set next {}
    set other {}
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend next $inst
      } else {
        lappend other $iterm
      }
    }
    if {[llength $next] > 1} {
      set problem "[llength $next] scan inputs on one net after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[llength $next] == 0} {
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      set problem "[$flop getName] reached twice"
      break
    }
    if {[[$flop findITerm SE] getNet] eq "NULL" || [source_of [[$flop findITerm SE] getNet]] ne $scan_enable_port} {
      set problem "[$flop getName]/SE not on scan_en"
      break
    }
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {![llength [lmap pattern $roots {expr {[string match $pattern $root] ? 1 : [continue]}}]]} {
      set problem "[$flop getName] is clocked from $root, not [join $roots ,]"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "[$flop getName]/QN drives nothing"
      break
    }
  }

  # The chain ends on an AND with scan_en that drives scan_out.
  if {$problem eq "" && $last ne ""} {
    set driver ""
    if {[$output getNet] ne "NULL"} {
      set driver [source_of [$output getNet]]
    }
    if {$driver eq "" || ![string match *dbITerm* $driver] ||
        ![string match AND2* [[[$driver getInst] getMaster] getName]]} {
      set problem "scan_out\[$bit\] is not driven by an AND gate"
    } else {
      set gate [$driver getInst]
      set inputs [lmap pin {A B} {source_of [[$gate findITerm $pin] getNet]}]
      if {[lsearch -exact $inputs [$last findITerm QN]] < 0 || [lsearch -exact $inputs $scan_enable_port] < 0} {
        set problem "scan_out\[$bit\] gate does not join [$last getName]/QN with scan_en"
      }
    }
  }
  if {$problem eq "" && $length == 0} {
    set problem "no flop on the chain"
  }
  result [expr {$problem eq ""}] $item "scan_in\[$bit\] -> scan_out\[$bit\], $length flops, roots $roots $problem"
}

set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
result [expr {$missing == 0}] chain_membership "$missing scan flops on no chain"

# No synchronizer anywhere in a chain, so no chain ends on a first stage.
set synchronizers 0
foreach inst [$block getInsts] {
  if {[is_register $inst] && [is_synchronizer $inst]} {
    incr synchronizers
  }
}
puts "floorplan: $synchronizers synchronizer flops kept off the chains"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "floorplan: $failures checks failed"
  exit 1
}
puts "floorplan: all checks passed"
