# ============================================================================
# eco.tcl : repair round on the routed top, first session (mode high)
# ============================================================================

# Run by make eco-cfe_top through the flow's run target, in a work folder
# that holds a copy of the routed 5_route.odb, with its guides. It always
# starts from 5_route.odb, so a second run repeats the first. It times the
# top in sign-off mode ECO_MODE (high) on the routed wires, at the slow and
# the fast corner, and edits it:
#   1. each channel switch's scan clock input moves to the core tree net of
#      ECO_SCAN_TAPS (the shift mode's AXI port hold, see below);
#   2. electrical repair (slew and capacitance);
#   3. setup repair;
#   4. hold repair at the fast corner.
# It writes 5_0_eco.odb, in which the changed nets have new guides and no
# wires. eco_shift.tcl then repairs what mode shift still misses and writes
# 5_1_grt.odb without signal wires, from which the flow's own detailed
# route, fill, final report and GDS steps follow.

source $::env(PROJECT_ROOT)/flow/cfe_top/eco_common.tcl
eco_load 5_route.odb
set block [ord::get_db_block]
eco_extract 5_route.spef
eco_read_mode $::env(ECO_MODE)

eco_report "before the round"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap input_pins fanout} -digits 1

eco_snapshot
remove_fillers
# The global router continues from the guides that the database keeps and
# routes again only the nets that the round changes. (The guide file of the
# global route stage predates its hold repair: read in their place, it left
# some 3,000 nets without guides, and the detailed route refused to start.)
global_route -start_incremental

# ----------------------------------------------------------------------------
# 1. Scan clock of the channels
# ----------------------------------------------------------------------------

# In shift, each switch's test mux puts scan_clk on its partition's channel
# clock pin. Tapped where the channel clock pin came level with the
# partition's core clock pin, the partitions' AXI registers sat behind the
# scan clock's mean arrival, and the AXI inputs missed hold by up to 66.8 ps
# while their outputs kept 81 to 251 ps (run top-signoff-g, per channel and
# corner). Both hold in a window, narrowest at the fast corner, for a
# channel clock pin some 30 to 115 ps earlier; ECO_SCAN_TAPS names, for each
# switch, the core tree net nearest in place whose arrival puts the pin in
# that window. The runs' record gives the per-channel figures.
foreach {channel net_name} $::env(ECO_SCAN_TAPS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 943 "ECO: no net $net_name for u_switch$channel."
  }
  set input ""
  foreach inst [$block getInsts] {
    if {![string match u_switch$channel/u_scan_mux/* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set current [$iterm getNet]
      if {[$iterm isInputSignal] && $current ne "NULL" && [string match clknet_core_* [$current getName]]} {
        set input $iterm
      }
    }
  }
  if {$input eq ""} {
    utl::error FLW 944 "ECO: no core tree input in u_switch$channel/u_scan_mux."
  }
  set old [[$input getNet] getName]
  $input disconnect
  $input connect $net
  utl::info FLW 945 "ECO: u_switch$channel scan clock from $old to $net_name ([[$input getInst] getName])."
}

# ----------------------------------------------------------------------------
# 2 to 4. Repairs
# ----------------------------------------------------------------------------

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
eco_report "after the electrical repair"
repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN)
eco_report "after the setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
eco_report "after the hold repair"

eco_legalize
eco_clear_changed
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_report "at the end of the session (changed nets without parasitics)"
orfs_write_db $::env(RESULTS_DIR)/5_0_eco.odb
