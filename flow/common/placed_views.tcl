# ============================================================================
# placed_views.tcl : early abstract and timing view of a placed level
# ============================================================================

# Gives the top a partition to synthesize and place against before the
# partition is routed. Parasitics are estimated from placement, so these
# views are estimates; the routed views come from write_views.tcl.
# One corner a session, for the reason given in write_views.tcl.

set corner   $::env(VIEW_CORNER)
set design   $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
set tag      [dict get {slow SS typical TT fast FF} $corner]

foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_*.lib*] {
  if {![string match *FAKE* $library]} {
    read_liberty $library
  }
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock ports keep no driving cell, so that the top does not count it twice.
set clock_ports {core_clk ch_clk}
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
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

if {[llength [get_clocks -quiet scan_clk]] > 0} {
  delete_clock [get_clocks scan_clk]
}
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
