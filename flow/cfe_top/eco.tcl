# ============================================================================
# eco.tcl : repair round on the routed top
# ============================================================================

# Run by make eco-cfe_top through the flow's run target, in a work folder
# that holds a copy of the routed 5_route.odb. It always starts from
# 5_route.odb, so a second run repeats the first. It times the
# top in sign-off mode ECO_MODE (high) on the routed wires, at the slow and
# the fast corner, and repairs slew and capacitance, then setup, then hold.
# It writes 5_1_grt.odb, in which (ECO_ROUTE incremental) the changed nets
# are routed globally again and lack wires while every other net keeps its
# wires, or (ECO_ROUTE full) the top is routed globally again without signal
# wires. The flow's own detailed route, fill, final report and GDS steps
# follow from it.

source $::env(PROJECT_ROOT)/flow/cfe_top/eco_common.tcl
eco_load 5_route.odb
eco_extract 5_route.spef
remove_fillers
eco_snapshot

# ----------------------------------------------------------------------------
# Clock edits, ahead of the repairs that time the data paths on them
# ----------------------------------------------------------------------------

# Each switch's source-clock registers stand 48 ps before its rate_ack
# register (offsets of -68 and -20 ps), and with the spread between switches
# rate_ack came 58.4 ps after the mean of mem_hi_clk's port registers (run
# top-signoff-i; sign-off's port skew allows 50). Further delay stages bring
# the source-clock registers nearer; rate_ack stays where the channel
# clock's skew over the hierarchy wants it.
# A second round, on the first round's routed database, sets both to 0 and
# makes no clock edits.
set stages 0
if {$::env(ECO_SWITCH_SOURCE_STAGES) > 0} {
  set stages [eco_switch_stages $::env(ECO_SWITCH_SOURCE_STAGES) $::env(MACRO_CLOCK_BUFFER)]
}
set leaves 0
if {$::env(ECO_CLOCK_LEAF_UM) > 0} {
  set leaves [eco_clock_leaves $::env(ECO_CLOCK_LEAF_UM) $::env(MACRO_CLOCK_BUFFER)]
}
set delays 0
if {[llength $::env(ECO_CLOCK_DELAY_NETS)]} {
  set delays [eco_clock_delay $::env(ECO_CLOCK_DELAY_NETS) $::env(MACRO_CLOCK_BUFFER)]
}
set joins 0
if {[llength $::env(ECO_CLOCK_JOIN)]} {
  set joins [eco_clock_join $::env(ECO_CLOCK_JOIN)]
}
utl::info FLW 967 "ECO: $stages switch delay stages, $leaves clock leaf buffers and $delays clock delay stages added, $joins clock loads moved."

# Cells given another master by name (ECO_RESIZE: instance and master
# pairs), for a pin that the repairs leave over a limit (run top-signoff-n:
# place17547, a BUFx2 on the desc_addr[20] broadcast, drove 48.8 fF to
# 324.6 ps of slew at SS against 320; repair_design left it as it was in
# the second round).
foreach {name master} $::env(ECO_RESIZE) {
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    utl::error FLW 971 "ECO: no cell $name to resize."
  }
  replace_cell $name $master
  utl::info FLW 972 "ECO: $name resized to $master."
}

# The parasitics follow the clock edits: every net from placement, and over
# that the extraction of each net that the edits left as it was. (Edited
# after the extraction was read, the round's electrical repair stopped with
# EST-0104, inconsistent parasitics state.)
eco_spef_without 5_route.spef [eco_changed_net_names] 5_0_eco.spef
eco_read_spef 5_0_eco.spef
eco_read_mode $::env(ECO_MODE)

eco_report "before the round, with the clock edits"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap input_pins fanout} -digits 1

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
eco_report "after the electrical repair"
# Buffer removal is left out: in run top-eco-j it took three buffers off a
# tile buffer net and left a flop input at 841 ps of slew.
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $::env(ECO_SETUP_MARGIN)
eco_report "after the setup repair"
# No hold buffer goes where it would leave setup below ECO_HOLD_SETUP_MARGIN.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
  -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
eco_report "after the hold repair"
# Slew and capacitance once more, for the nets that the timing repairs made.
# The second round leaves it out (ECO_SECOND_DESIGN_REPAIR 0): on the first
# round's routed database it stopped with RSZ-0074 (no global route to the
# pins of a net that the hold repair had split, u_scorer/_07954_, run
# top-eco-q).
if {$::env(ECO_SECOND_DESIGN_REPAIR)} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  eco_report "after the second electrical repair"
}

eco_legalize
eco_report "at the end of the round"

# ECO_ROUTE incremental writes the edits for eco_route.tcl, which applies
# them to a fresh copy of the routed top and routes only the changed nets,
# the others keeping their wires; full removes every signal wire here and
# routes the top again, ahead of the flow's own detailed route.
if {$::env(ECO_ROUTE) eq "incremental"} {
  eco_write_edits $::env(RESULTS_DIR)/5_0_eco_edits.tcl
} elseif {$::env(ECO_ROUTE) eq "full"} {
  eco_global_route
  # The new routes give many nets other wires, so the flow's electrical
  # repair on the global routes follows, as in the global route stage. Left
  # out, 65 pins missed the slew limit at SS once routed (run top-eco-h).
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
  set ::env(CAP_MARGIN)  $::env(GRT_CAP_MARGIN)
  source $::env(PROJECT_ROOT)/flow/common/global_route_post.tcl
  eco_report "after the electrical repair on the global routes"
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
} else {
  utl::error FLW 952 "ECO: ECO_ROUTE is '$::env(ECO_ROUTE)', not full or incremental."
}
