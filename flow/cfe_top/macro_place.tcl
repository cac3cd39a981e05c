# ============================================================================
# macro_place.tcl : partition row and SRAM row of cfe_top
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Grids and sizes
# ----------------------------------------------------------------------------

set row_height        0.27
set ::site_width      0.054
# x of a partition on a common multiple of the site and the M5 pitch, so that
# its M5 pins stay on the top's tracks
set x_grid            0.432
set strip_rows        10
set partition_gap_max 12.0
set ::pair_channel    12.0

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc fix_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

set partitions {}
for {set i 0} {$i < 8} {incr i} {
  set inst [$block findInst u_channel$i]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "partition u_channel$i not found"
  }
  lappend partitions $inst
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [expr {[$partition_master getWidth] / double($dbu)}]

# The rows keep MACRO_ROWS_HALO_Y clear of every macro, so the partition row
# stands that far above the strip, rounded up to whole rows.
set row_halo [expr {ceil($::env(MACRO_ROWS_HALO_Y) / $row_height - 1e-6) * $row_height}]

set partition_pitch [snap_down [expr {$partition_width + $partition_gap_max}] $x_grid]
set row_width [expr {7 * $partition_pitch + $partition_width}]
set row_x0 [snap [expr {($core_x0 + $core_x1 - $row_width) / 2.0}] $x_grid]
set row_y0 [expr {$core_y0 + $strip_rows * $row_height + $row_halo}]

for {set i 0} {$i < 8} {incr i} {
  fix_macro [lindex $partitions $i] [expr {$row_x0 + $i * $partition_pitch}] $row_y0 R0
}
utl::info FLW 902 [format "partition row at x %.3f y %.3f, pitch %.3f, gap %.3f um" \
  $row_x0 $row_y0 $partition_pitch [expr {$partition_pitch - $partition_width}]]

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# Tile SRAMs are matched by pair and slot in their names (u_tile_sram_p0_s1),
# the four table SRAMs by predictor or map and their index.
set tile_srams    {}
set table_srams   {}
foreach inst [macros_of fakeram7_256x256] {
  set name [$inst getName]
  if {[regexp {pred[a-z_]*([01])} $name -> index]} {
    dict set table_srams pred$index $inst
  } elseif {[regexp {map[a-z_]*([01])} $name -> index]} {
    dict set table_srams map$index $inst
  } elseif {[regexp {p(\d)_s([01])} $name -> pair slot]} {
    dict set tile_srams $pair$slot $inst
  } else {
    utl::error FLW 903 "SRAM $name matches no pair or table"
  }
}
if {[dict size $tile_srams] != 8 || [dict size $table_srams] != 4} {
  utl::error FLW 904 "expected 8 tile and 4 table SRAMs, found [dict keys $tile_srams] [dict keys $table_srams]"
}

set sram_master [[lindex [dict values $tile_srams] 0] getMaster]
set ::sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $::sram_width + $::pair_channel}]
# backs of neighbouring pairs, too close for a row between them
set back_gap 0.216

# The row stands as close under the core's north edge as a y on both the row
# grid and the M4 pitch allows (2.16 um), so that the left-edge pins stay on
# track and no row is cut partway.
set ::sram_y [expr {$core_y0 + [snap_down [expr {$core_y1 - $sram_height - $core_y0}] 2.16]}]

# A pair stands with its pins toward its own channel: slot 0 mirrored (MY,
# pins east), slot 1 as drawn (R0, pins west). x0 is the pair's west edge.
proc place_pair {left right x0} {
  set left_x  [snap $x0 $::site_width]
  set right_x [snap [expr {$x0 + $::sram_width + $::pair_channel}] $::site_width]
  fix_macro $left  $left_x  $::sram_y MY
  fix_macro $right $right_x $::sram_y R0
}

# Tile pair k stands over partitions 2k and 2k+1. The predictor pair stands
# flush with the row's west end and the map pair with its east end, with
# tile pairs 0 and 3 back to back beside them. The middle pairs are centred
# on the gap between their partitions, where their tile slices go down to
# the south edge.
set partition_box {}
foreach inst $partitions {
  lappend partition_box [inst_box $inst]
}
set row_x1 [lindex $partition_box 7 2]
set table_x0 [list $row_x0 [expr {$row_x1 - $pair_width}]]
set pair_x0 {}
lappend pair_x0 [expr {$row_x0 + $pair_width + $back_gap}]
foreach k {1 2} {
  set centre [expr {([lindex $partition_box [expr {2 * $k}] 2] + [lindex $partition_box [expr {2 * $k + 1}] 0]) / 2.0}]
  lappend pair_x0 [expr {$centre - $pair_width / 2.0}]
}
lappend pair_x0 [expr {$row_x1 - 2 * $pair_width - $back_gap}]

set edges [lsort -real [concat $table_x0 $pair_x0]]
for {set k 1} {$k < [llength $edges]} {incr k} {
  if {[lindex $edges $k] - [lindex $edges [expr {$k - 1}]] < $pair_width + $back_gap - 1e-6} {
    utl::error FLW 907 [format "SRAM pairs overlap at x %.3f um" [lindex $edges $k]]
  }
}

for {set k 0} {$k < 4} {incr k} {
  place_pair [dict get $tile_srams ${k}0] [dict get $tile_srams ${k}1] [lindex $pair_x0 $k]
}
place_pair [dict get $table_srams pred0] [dict get $table_srams pred1] [lindex $table_x0 0]
place_pair [dict get $table_srams map0] [dict get $table_srams map1] [lindex $table_x0 1]

foreach inst [concat [dict values $tile_srams] [dict values $table_srams]] {
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 || $x1 > $core_x1} {
    utl::error FLW 906 "[$inst getName] lies outside the core"
  }
  utl::info FLW 905 [format "%-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] $x0 $y0]
}
