# ============================================================================
# eco_shift.tcl : repair round on the routed top, second session (mode shift)
# ============================================================================

# Run by make eco-cfe_top after eco.tcl, on the 5_0_eco.odb that it wrote
# (the first session's edits legalised and globally routed, their nets
# without wires). It times the top in mode shift and repairs the hold
# misses that remain there. It writes
# 5_1_grt.odb with the guides of every net and no signal wires.
#
# Hold buffers on an input port's path delay it in every mode. The AXI
# handshake inputs (ECO_SHIFT_KEEP: axi_rvalid and axi_arready) meet setup
# in mode high by a few ps only (run top-signoff-g), so their nets are kept
# out of this repair, and their shift hold rests on the channel clocks' scan
# taps (eco.tcl). The other AXI inputs have over 200 ps of setup to spare in
# high, and the APB and scan inputs have budgets of 5.5 ns.

source $::env(PROJECT_ROOT)/flow/cfe_top/eco_common.tcl
eco_load 5_0_eco.odb
set block [ord::get_db_block]
# The first session's nets have new guides and no wires. The parasitics of
# the routed top as that session extracted them stand in for every net:
# exact for the unchanged ones, without the first session's new cells and
# without the new branches of the channels' scan taps.
eco_read_spef 5_route.spef
eco_read_mode shift

# Each kept input's net into the partition, and the port's own net in front
# of its input buffer
set kept_nets {}
foreach pattern $::env(ECO_SHIFT_KEEP) {
  foreach pin [get_pins -quiet $pattern] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend kept_nets $net
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      foreach input [[$other getInst] getITerms] {
        set port_net [$input getNet]
        if {[$input isInputSignal] && $port_net ne "NULL" && [llength [$port_net getBTerms]] > 0} {
          lappend kept_nets $port_net
        }
      }
    }
  }
}
if {[llength $kept_nets] == 0} {
  utl::error FLW 947 "ECO: ECO_SHIFT_KEEP ($::env(ECO_SHIFT_KEEP)) matches no net."
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
utl::info FLW 948 "ECO: [llength $kept_nets] nets kept out of the shift hold repair."

eco_report "shift, before its hold repair"
report_checks -path_delay min -group_path_count 1 -fields {slew cap input_pins fanout} -digits 1

eco_snapshot
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
eco_report "shift, after its hold repair"
report_checks -path_delay min -group_path_count 1 -fields {slew cap input_pins fanout} -digits 1
foreach net $kept_nets {
  $net setDoNotTouch 0
}

eco_legalize
eco_clear_changed
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_shift.rpt
eco_clear_all
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
