# ============================================================================
# eco_hold.tcl : the repair round's hold repair in a further sign-off mode
# ============================================================================

# Run by make eco-cfe_top after eco.tcl, once for each mode of
# ECO_HOLD_MODES, with ECO_HOLD_MODE naming it. eco.tcl repairs in mode
# high only, and the flow's own stages time mode flow, which is high too, so
# a path that only another mode times gets no hold repair there: in mode low
# each switch's lo_enable register (source-clock group, offset -68 ps)
# launches into its rate_ack register (offset -20 ps) on mem_lo_clk, and
# missed hold by 52.8 ps at SS (run top-signoff-i).
#
# The session reads the routed 5_route.odb and its extraction (5_route.spef,
# written by eco.tcl) again, applies the edits that eco.tcl wrote, estimates
# the nets that they changed from placement, times the top in mode
# ECO_HOLD_MODE at the slow and the fast corner, and repairs hold alone. It
# writes the edits of both sessions, counted from the routed top, to the
# same file (5_0_eco_edits.tcl), which eco_route.tcl then applies.

source $::env(PROJECT_ROOT)/flow/cfe_top/eco_common.tcl
eco_load 5_route.odb
remove_fillers
eco_snapshot

# The round's edits first, then the parasitics: every net from placement,
# and over that the extraction of each net that the edits left as it was.
# (Read before the edits, the extraction stopped the hold repair with
# EST-0104, inconsistent parasitics state, on the nets that they changed.)
set ::eco_placed {}
set ::eco_edited {}
source $::env(RESULTS_DIR)/5_0_eco_edits.tcl
set left_out [eco_changed_net_names]
eco_spef_without 5_route.spef $left_out 5_0_eco_hold.spef
utl::info FLW 960 "ECO: mode $::env(ECO_HOLD_MODE), [llength $::eco_placed] cells placed by the round so far, [llength $left_out] changed nets estimated from placement."
eco_read_spef 5_0_eco_hold.spef
eco_read_mode $::env(ECO_HOLD_MODE)

eco_report "mode $::env(ECO_HOLD_MODE) with the round's edits"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MODE_MARGIN) \
  -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
eco_report "mode $::env(ECO_HOLD_MODE) after the hold repair"
report_checks -path_delay min -group_path_count 1 -fields {slew cap input_pins fanout} -digits 1

eco_legalize
eco_report "mode $::env(ECO_HOLD_MODE) at the end of the session"
eco_write_edits $::env(RESULTS_DIR)/5_0_eco_edits.tcl
