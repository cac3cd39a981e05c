# ============================================================================
# floorplan.tcl : keep-outs, regions and pins around the placed macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Members of the region stay inside it. The detailed placer keeps all other
# cells out as well.
proc make_region {name x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  return $region
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]

set partitions {}
for {set i 0} {$i < 8} {incr i} {
  lappend partitions [$block findInst u_channel$i]
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend srams $inst
  }
}
lassign [box_of [lindex $partitions 0]] - row_y0 - row_y1

# ----------------------------------------------------------------------------
# Port buffer strip
# ----------------------------------------------------------------------------

# The rows between the south core edge and the partition row hold the
# buffers of the south pins; port_buffers.tcl assigns them. Global
# placement would fill the strip with the registers that drive the south
# pins, so it is blocked until global placement is done.
set row_halo [expr {$::env(MACRO_ROWS_HALO_Y)}]
set strip_y1 [expr {$row_y0 - $row_halo}]
make_region port_strip $core_x0 $core_y0 $core_x1 $strip_y1
create_blockage -region [list $core_x0 $core_y0 $core_x1 $strip_y1]

# ----------------------------------------------------------------------------
# Gaps between partitions
# ----------------------------------------------------------------------------

# The gaps carry the engine buses down to the south edge, so logic there is
# held to a low density.
set gap_density 30
for {set i 0} {$i < 7} {incr i} {
  lassign [box_of [lindex $partitions $i]] - - west_x1 -
  lassign [box_of [lindex $partitions [expr {$i + 1}]]] east_x0 - - -
  create_blockage -region [list $west_x1 $row_y0 $east_x0 $row_y1] -max_density $gap_density
}

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# Each pair's channel is held to half density for the 1,046 pins that face
# it. The backs of neighbouring pairs stand too close for a row and are
# blocked. No hard blockage may cover a row's end cap, or the placement check
# fails on it, so the pin edges keep only the rows' own halo.
set channel_density 50
set back_gap_max 8.0

set sram_boxes {}
foreach inst $srams {
  lassign [box_of $inst] x0 y0 x1 y1
  lappend sram_boxes [list $x0 $y0 $x1 $y1 [$inst getOrient]]
}
set sram_boxes [lsort -real -index 0 $sram_boxes]

for {set k 0} {$k < [llength $sram_boxes] - 1} {incr k} {
  lassign [lindex $sram_boxes $k] - y0 west_x1 y1 west_orient
  lassign [lindex $sram_boxes [expr {$k + 1}]] east_x0 - - - east_orient
  if {$west_orient eq "MY" && $east_orient eq "R0"} {
    create_blockage -region [list $west_x1 $y0 $east_x0 $y1] -max_density $channel_density
  } elseif {$east_x0 - $west_x1 < $back_gap_max} {
    create_blockage -region [list $west_x1 $y0 $east_x0 $y1]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pin_place.tcl]

# ----------------------------------------------------------------------------
# Clock entry
# ----------------------------------------------------------------------------

# Each root test mux stands fixed at the west edge beside its clock pin, so
# that the tree starts where the clock enters. Left to placement, the mux's
# output gate followed its 2,300 loads to the die's centre and pulled the
# clock and its select lines 300 um across unbuffered.
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

set entry_x [expr {[$core xMin] + round(1.08 * $dbu)}]
foreach {mux port} {u_core_clk_mux core_clk u_apb_clk_mux apb_clk} {
  set pin_box [[[$block findBTerm $port] getBPins] getBBox]
  set row [row_at [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {$row eq ""} {
    utl::error FLW 970 "No row beside the $port pin."
  }
  set x $entry_x
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match $mux/* [$inst getName]]} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  if {$x == $entry_x} {
    utl::error FLW 971 "No cell of $mux found."
  }
  utl::info FLW 972 "$mux placed beside the $port pin at y [um [[$row getBBox] yMin]] um."
}
