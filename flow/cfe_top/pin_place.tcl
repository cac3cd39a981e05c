# ============================================================================
# pin_place.tcl : south and west pins of cfe_top in the order of pin_order.tcl
# ============================================================================

source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Tracks and pin shapes
# ----------------------------------------------------------------------------

# South pins on M5 (vertical), west pins on M4 (horizontal), each on a track.
# Pins of one edge keep at least three tracks apart, so that every pin has a
# free track on each side for its escape.
set ::south_layer  M5
set ::south_offset 0.012
set ::south_pitch  0.048
set ::west_layer   M4
set ::west_offset  0.012
set ::west_pitch   0.048
set ::pin_length   0.288
set ::pin_width    0.024
set ::min_spacing  [expr {3 * $::south_pitch}]

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Spreads names evenly over [from, to], on track and at least min_spacing apart.
proc spread {names from to offset pitch} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set placed {}
  set last -1e9
  foreach name $names {
    set position [on_track [expr {$from + [llength $placed] * $step}] $offset $pitch]
    if {$position < $last + $::min_spacing - 1e-6} {
      set position [on_track [expr {$last + $::min_spacing}] $offset $pitch]
    }
    lappend placed [list $name $position]
    set last $position
  }
  return $placed
}

proc place_south {pairs} {
  foreach pair $pairs {
    lassign $pair name x
    place_pin -pin_name $name -layer $::south_layer -location [list $x 0] \
      -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
  }
}

proc place_west {pairs} {
  foreach pair $pairs {
    lassign $pair name y
    place_pin -pin_name $name -layer $::west_layer -location [list 0 $y] \
      -pin_size [list $::pin_length $::pin_width] -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

# Partition i's AXI pins, by name, with the x of each on the partition's edge
proc axi_pins_of {channel} {
  set inst [[ord::get_db_block] findInst u_channel$channel]
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match axi_* $name]} {
      set box [$iterm getBBox]
      dict set pins $name [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return $pins
}

set axi_x {}
for {set i 0} {$i < 8} {incr i} {
  dict set axi_x $i [axi_pins_of $i]
}
set first [[$block findInst u_channel0] getBBox]
set second [[$block findInst u_channel1] getBBox]
set partition_pitch [um [expr {[$second xMin] - [$first xMin]}]]
set partition_top [um [$first yMax]]
set partition_bottom [um [$first yMin]]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# Each AXI pin stands under its partition pin, so that the net runs straight
# up through its port buffer in the strip. The rate pair follows, then the
# engine slice fills the space to the next channel's first AXI pin. Where the
# partition's pins leave too little room for that, the whole slot is spread
# evenly instead.
proc group_pins {edge kind index} {
  foreach group $::pin_order {
    lassign $group group_edge group_kind group_index names
    if {$group_edge eq $edge && $group_kind eq $kind && $group_index eq $index} {
      return $names
    }
  }
  utl::error FLW 911 "pin group $edge $kind $index missing from pin_order.tcl"
}

for {set i 0} {$i < 8} {incr i} {
  set channel [group_pins south channel $i]
  set slice   [group_pins south slice $i]
  set partition_x [dict get $axi_x $i]
  set slot_start [tcl::mathfunc::min {*}[dict values $partition_x]]
  if {$i < 7} {
    set slot_end [expr {[tcl::mathfunc::min {*}[dict values [dict get $axi_x [expr {$i + 1}]]]] - $::min_spacing}]
  } else {
    set slot_end [expr {$slot_start + $partition_pitch - $::min_spacing}]
  }

  # bits per channel of each bus, counted in the group itself
  set width {}
  foreach name $channel {
    regexp {^(\w+)\[} $name -> base
    dict incr width $base
  }

  set aligned {}
  set last -1e9
  foreach name $channel {
    regexp {^(\w+)\[(\d+)\]$} $name -> base index
    set bits [dict get $width $base]
    set partition_pin [expr {$bits == 1 ? $base : "$base\[[expr {$index - $bits * $i}]\]"}]
    if {![dict exists $partition_x $partition_pin]} {
      break
    }
    set x [on_track [dict get $partition_x $partition_pin] $::south_offset $::south_pitch]
    if {$x < $last + $::min_spacing - 1e-6} {
      set aligned {}
      break
    }
    lappend aligned [list $name $x]
    set last $x
  }

  set rest [lrange $channel [llength $aligned] end]
  set free [expr {$slot_end - $last - $::min_spacing}]
  set needed [expr {([llength $rest] + [llength $slice]) * $::min_spacing * 1.5}]
  if {[llength $aligned] == [llength $channel] - 2 && $free >= $needed} {
    place_south $aligned
    place_south [spread [concat $rest $slice] [expr {$last + $::min_spacing}] $slot_end $::south_offset $::south_pitch]
    utl::info FLW 912 "south slot $i: AXI pins under partition pins"
  } else {
    place_south [spread [concat $channel $slice] $slot_start $slot_end $::south_offset $::south_pitch]
    utl::info FLW 913 "south slot $i: spread evenly"
  }
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Test and scan beside the partition row, clocks and resets in the logic band
# where the clock spine starts, APB beside the SRAM row near its bridge.
set sram_bottom 1e9
set sram_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set sram_bottom [expr {min($sram_bottom, [um [[$inst getBBox] yMin]])}]
    set sram_top [expr {max($sram_top, [um [[$inst getBBox] yMax]])}]
  }
}

set band_middle [expr {($partition_top + $sram_bottom) / 2.0}]
place_west [spread [group_pins west test -] [expr {$partition_bottom + 4.0}] \
  [expr {$partition_top - 4.0}] $::west_offset $::west_pitch]
place_west [spread [group_pins west clock -] [expr {$band_middle - 7.0}] \
  [expr {$band_middle + 7.0}] $::west_offset $::west_pitch]
place_west [spread [group_pins west apb -] [expr {$sram_bottom + 4.0}] \
  [expr {$sram_top - 4.0}] $::west_offset $::west_pitch]
