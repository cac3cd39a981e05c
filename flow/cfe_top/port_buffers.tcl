# ============================================================================
# port_buffers.tcl : a buffer at every port, south ones in the strip
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Added after global placement, since the timing-driven placer would remove
# them again. Clock ports are left to the clock tree.
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

set port_buffer $::env(PORT_BUFFER_CELL)
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------

# Each buffer of a south pin (AXI, rate and engine ports) starts in the strip
# right above its pin and joins the strip's region, so that legalisation and
# later repair keep it there. The legaliser treats a region as a fence, so
# the strip holds these buffers alone.
set region [$block findRegion port_strip]
if {$region eq "NULL"} {
  utl::error FLW 931 "region port_strip missing: run floorplan.tcl first"
}
set strip [lindex [$region getBoundaries] 0]
set strip_y [expr {([$strip yMin] + [$strip yMax]) / 2}]
set south_y [[$block getDieArea] yMin]
set group [odb::dbGroup_create $region port_strip]

set strip_count 0
set west_count 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  set port ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      set port [lindex [$net getBTerms] 0]
    }
  }
  if {$port eq ""} {
    continue
  }
  set pin_box [$port getBBox]
  if {[$pin_box yMin] == $south_y} {
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$pin_box xMin]))}]
    $inst setLocation $x $strip_y
    $inst setPlacementStatus PLACED
    $group addInst $inst
    incr strip_count
  } else {
    incr west_count
  }
}
utl::info FLW 932 "port buffers: $strip_count in the south strip, $west_count at the west edge"
