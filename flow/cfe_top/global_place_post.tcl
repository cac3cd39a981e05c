# ============================================================================
# global_place_post.tcl : keep-outs, scan, clock switches, port buffers
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Keep-outs after global placement
# ----------------------------------------------------------------------------

# The detailed placer treats a partial blockage as a full one and could not
# legalise the cells that global placement left in the channels, so the
# partial blockages become soft once they have shaped global placement.
# The port buffer strip's blockage is lifted the same way.
set strip [lindex [[$block findRegion port_strip] getBoundaries] 0]
set softened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
    incr softened
  } elseif {[$box yMin] == [$strip yMin] && [$box yMax] == [$strip yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Global placement stops at 10% overflow and leaves some cells over the
# macros, far from any row. Each is moved just past the nearest macro edge
# and its 2 um row halo, other than into the strip, so legalisation needs
# only short moves.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clearance [expr {round(2.2 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set exits [list [list [expr {$x - $x0}] [expr {$x0 - $clearance - [$master getWidth]}] [$box yMin]] \
                      [list [expr {$x1 - $x}] [expr {$x1 + $clearance}] [$box yMin]] \
                      [list [expr {$y - $y0}] [$box xMin] [expr {$y0 - $clearance - [$master getHeight]}]] \
                      [list [expr {$y1 - $y}] [$box xMin] [expr {$y1 + $clearance}]]]
      set inside {}
      foreach exit $exits {
        lassign $exit - new_x new_y
        if {$new_x >= [$core xMin] && $new_x + [$master getWidth] <= [$core xMax]
            && $new_y >= [$strip yMax] && $new_y + [$master getHeight] <= [$core yMax]} {
          lappend inside $exit
        }
      }
      lassign [lindex [lsort -integer -index 0 $inside] 0] - new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
}
utl::info FLW 943 "$softened partial blockages made soft, $moved cells moved off macros"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# At this level every pin is placed in the floorplan, so the flow skips the
# placement without pins, and chains are stitched here by global placement.
if {[info exists ::env(SCAN_CHAIN_ROOTS)] && $::env(SCAN_CHAIN_ROOTS) ne ""} {
  source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
  # The chains are new nets made in the database, which leaves the placement
  # parasitics out of step, and buffer_ports then stops with EST-0104.
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Channel clock switches
# ----------------------------------------------------------------------------

# Each switch is gathered just above its partition's ch_clk pin, past the
# rows' 2 um halo (eight rows), so that the switched clock has a short run of
# equal length into every partition. The cells are spread over a box of
# about four times their area, and legalisation settles them.
set row_height [expr {round(0.27 * $dbu)}]
for {set i 0} {$i < 8} {incr i} {
  set partition [$block findInst u_channel$i]
  set pin_box [[$partition findITerm ch_clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set base_y [expr {[[$partition getBBox] yMax] + 8 * $row_height}]

  set cells {}
  set area 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_switch$i\[./\]" [$inst getName]]} {
      lappend cells $inst
      set master [$inst getMaster]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  if {![llength $cells]} {
    utl::error FLW 941 "no cells of u_switch$i"
  }
  set side [expr {round(sqrt(4.0 * $area))}]
  set columns [expr {max(1, int(ceil(sqrt([llength $cells]))))}]
  set step_x [expr {$side / $columns}]
  set step_y [expr {max($row_height, $side / $columns)}]
  set index 0
  foreach inst $cells {
    set x [expr {$pin_x - $side / 2 + ($index % $columns) * $step_x}]
    set y [expr {$base_y + ($index / $columns) * $step_y}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 942 [format "u_switch%d: %d cells at x %.2f um" $i [llength $cells] [expr {$pin_x / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] port_buffers.tcl]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

global_connect
