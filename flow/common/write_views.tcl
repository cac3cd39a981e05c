# ============================================================================
# write_views.tcl : abstract and timing view of a hardened level
# ============================================================================

# Run once for each corner, through the flow's run target with CORNERS set to
# that corner alone, because a session with several corners gives the fast
# view the slow clock-to-output. The LEF is written with the slow view.

set corner     $::env(CORNERS)
set design     $::env(DESIGN_NAME)
set view_dir   $::env(VIEW_DIR)
# VIEW_MODE names one of the level's modes (the top's high, low or shift),
# read by its SDC from SIGNOFF_MODE; without it the view has the flow's mode.
set view_mode  [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set view_name  [expr {$view_mode eq "" ? "${design}_$corner" : "${design}_${view_mode}_$corner"}]
set final_odb  $::env(RESULTS_DIR)/6_final.odb
set final_spef $::env(RESULTS_DIR)/6_final.spef

if {[llength $corner] != 1} {
  error "write_views: CORNERS must name one corner, not '$corner'"
}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $final_odb
read_spef $final_spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell to every arc, which
# the top then counts again in front of its own tree. The driving cell is
# therefore kept off the clock ports while the level's constraints are read.
set clock_ports $::env(VIEW_CLOCK_PORTS)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  global clock_ports
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

# A partition's views carry the functional clocks of mode flow on the built
# tree. The scan clock that the flow mode adds on the same ports is dropped:
# the top creates its own, and the arcs do not depend on the clock's name.
# A hand-off view of the top carries the clocks of the mode that it names.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $view_mode
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$view_mode eq "" && [llength [get_clocks -quiet scan_clk]] > 0} {
  delete_clock [get_clocks scan_clk]
}
set_propagated_clock [all_clocks]

# The top adds its own latency up to the ports.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $view_dir
write_timing_model -library_name $view_name -cell_name $design \
  $view_dir/$view_name.lib
if {$corner eq "slow" && $view_mode in {"" high}} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  # Pin order: each port with its direction, layer and the centre of its
  # first pin shape, in um, sorted by edge and position
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
      continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set edges [list \
      [list west  [expr {abs([$box xMin] - [$die xMin])}] $y] \
      [list east  [expr {abs([$die xMax] - [$box xMax])}] $y] \
      [list south [expr {abs([$box yMin] - [$die yMin])}] $x] \
      [list north [expr {abs([$die yMax] - [$box yMax])}] $x]]
    set edge [lindex [lsort -integer -index 1 $edges] 0]
    lappend rows [list [lindex $edge 0] [lindex $edge 2] [$bterm getName] \
      [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
  }
  set file [open $view_dir/${design}_pins.csv w]
  puts $file "edge,name,direction,layer,x_um,y_um"
  foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row edge position name direction layer x y
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f" $edge $name $direction $layer $x $y]
  }
  close $file
}
if {$corner eq "slow" && $view_mode ne ""} {
  # The constraints of this mode as read, with the built tree
  write_sdc -digits 3 $view_dir/${design}_$view_mode.sdc
}

report_clock_latency
