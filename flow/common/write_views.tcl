# ============================================================================
# write_views.tcl : abstract and timing view of a hardened level
# ============================================================================

# Run once for each corner, through the flow's run target with CORNERS set to
# that corner alone, because a session with several corners gives the fast
# view the slow clock-to-output. The LEF is written with the slow view.

set corner     $::env(CORNERS)
set design     $::env(DESIGN_NAME)
set view_dir   $::env(VIEW_DIR)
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

# The views carry the functional clocks of mode flow on the built tree. The
# scan clock that this mode adds on the same ports is dropped: the top
# creates its own, and the arcs do not depend on the clock's name.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {[llength [get_clocks -quiet scan_clk]] > 0} {
  delete_clock [get_clocks scan_clk]
}
set_propagated_clock [all_clocks]

# The top adds its own latency up to the ports.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

report_clock_latency
