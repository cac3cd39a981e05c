# ============================================================================
# cfe_top.sdc : top-level constraints for every mode
# ============================================================================

# Units are ps and fF. Sign-off names the mode in SIGNOFF_MODE (high, low or
# shift); the flow reads this file with no mode and gets mode flow, which is
# high with scan_en and test_mode free and, once the tree is built, scan_clk
# beside the functional clocks, so that shift paths are timed and repaired
# too. The tree builder stops on two clocks in one tree (CTS-0114), hence the
# wait.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {high low shift flow}} {
  error "cfe_top.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both memory clocks run in every mode, because the switches' synchronizers
# sit on them.
set hold_uncertainty 8

create_clock -name core_clk   -period 1000  [get_ports core_clk]
create_clock -name mem_hi_clk -period 1000  [get_ports mem_hi_clk]
create_clock -name mem_lo_clk -period 2000  [get_ports mem_lo_clk]
create_clock -name apb_clk    -period 10000 [get_ports apb_clk]
if {$mode eq "shift" || ($mode eq "flow" && $tree_built)} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}

# Setup uncertainty is 3% of each period.
foreach clock [get_clocks *] {
  set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
  set_clock_uncertainty -hold $hold_uncertainty $clock
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock reaching the core logic, the channel logic and the APB bridge.
switch $mode {
  high  { set core_clock core_clk; set channel_clock mem_hi_clk; set apb_clock apb_clk }
  low   { set core_clock core_clk; set channel_clock mem_lo_clk; set apb_clock apb_clk }
  shift { set core_clock scan_clk; set channel_clock scan_clk;   set apb_clock scan_clk }
  flow  { set core_clock core_clk; set channel_clock mem_hi_clk; set apb_clock apb_clk }
}

# ----------------------------------------------------------------------------
# Clock switches and test muxes
# ----------------------------------------------------------------------------

set hi_enables [get_pins u_switch*/u_hi_gate/u_icg/ENA]
set lo_enables [get_pins u_switch*/u_lo_gate/u_icg/ENA]

if {$mode in {high flow}} {
  # Each switch passes mem_hi_clk at the high rate. Only the unused source's
  # gate is held shut, because OpenSTA passes no edge through a gate whose
  # enable is held at 1.
  set_case_analysis 0 $lo_enables
} elseif {$mode eq "low"} {
  # Each switch passes mem_lo_clk at the low rate; the high-rate gate is shut.
  set_case_analysis 0 $hi_enables
}

if {$mode in {high low}} {
  # Functional modes run with scan off and the reset synchronizers in use.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # The tester holds scan_clk low outside shift.
  set_case_analysis 0 [get_ports scan_clk]
  # scan_in reaches only scan inputs, which scan_en deselects in these modes,
  # and the test controller holds it low while test_mode is 0 (Firozabad-CFE
  # integration notes, section 6). Timed as a 450 ps input, its wires to the far
  # partitions missed setup by up to 150 ps (run top-cts-h).
  set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$mode eq "flow" && !$tree_built} {
  # scan_clk joins the flow's constraints only once the tree is built; until
  # then it is held low like a functional mode's.
  set_case_analysis 0 [get_ports scan_clk]
} elseif {$mode eq "flow"} {
  # The flow reads this file again after the tree, in a session that still
  # holds scan_clk low from before; that hold is released here.
  unset_case_analysis [get_ports scan_clk]
} elseif {$mode eq "shift"} {
  # Shift puts scan_clk on every root and selects every scan input.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

if {$mode eq "flow" && $tree_built} {
  # The root test muxes and the switches' scan muxes drive either scan_clk or
  # a functional clock onto each root, never both, so their paths are
  # excluded from each other.
  set_clock_groups -physically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {core_clk mem_hi_clk mem_lo_clk apb_clk}]
  # Each switch's test mux takes its scan input from the core tree, which
  # carries scan_clk in test mode and core_clk outside it. With test_mode
  # free here, core_clk would also reach the channel clock pins and the
  # switches' rate_ack registers, which it never does in any mode, so it is
  # stopped at both.
  set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
    [get_pins {u_channel*/ch_clk u_switch*/rate_ack*/CLK}]
  # The APB tree's test mux takes its scan input from the core tree in the
  # same way.
  set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
    [get_pins {u_apb_bridge/*/CLK u_apb_reset/*/CLK}]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a single timing view, taken at every corner, so its own
# delays get 10% each way in place of the 5%.
set sram_cells [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# South edge ports carry 5 fF, west edge ports 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports {axi_* rate_* code_* tile_* pos_*} -filter "direction == output"]

# ----------------------------------------------------------------------------
# AXI read ports and rate acknowledge (channel clock)
# ----------------------------------------------------------------------------

# The memory controllers abut the south edge: 40% of the channel period.
set axi_inputs  [get_ports {axi_arready[*] axi_rvalid[*] axi_rdata[*] axi_rresp[*] axi_rlast[*]}]
set axi_outputs [get_ports {axi_arvalid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready[*] rate_ack[*]}]
set axi_delay [expr {0.4 * [get_property [get_clocks $channel_clock] period]}]
set channel_reference [at_mean_arrival $channel_clock]
set_input_delay  {*}$channel_reference -max $axi_delay $axi_inputs
set_input_delay  {*}$channel_reference -min 0 $axi_inputs
set_output_delay {*}$channel_reference -max $axi_delay $axi_outputs
set_output_delay {*}$channel_reference -min 0 $axi_outputs

# ----------------------------------------------------------------------------
# Code, tile and position ports (core clock)
# ----------------------------------------------------------------------------

set core_reference [at_mean_arrival $core_clock]
set code_inputs [get_ports {code_data[*] code_layer[*] code_valid}]
set_input_delay  {*}$core_reference -max 450 $code_inputs
set_input_delay  {*}$core_reference -min 0 $code_inputs

# The engine's input stage is one channel away, which leaves 500 ps outside.
set engine_outputs [get_ports {code_ready tile_data[*] tile_valid tile_first pos_data[*] pos_valid pos_last}]
set_output_delay {*}$core_reference -max 500 $engine_outputs
set_output_delay {*}$core_reference -min 0 $engine_outputs

# ----------------------------------------------------------------------------
# APB (APB clock)
# ----------------------------------------------------------------------------

# The management controller is across the die.
set apb_reference [at_mean_arrival $apb_clock]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_reference -max 5500 $apb_inputs
set_input_delay  {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 5500 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The test controller's budget is 5.5 ns in shift. In the other modes scan_in
# reaches only deselected scan inputs and scan_out is held at 0, so the code
# port's budget stands in.
if {$mode eq "shift"} {
  set test_reference [at_mean_arrival scan_clk]
  set test_delay 5500
} else {
  set test_reference $core_reference
  set test_delay 500
}
# The top's last chain, on scan_in[19], also takes the APB bridge's registers,
# and stitching by location starts it among them (the flow's scan chain
# report). Outside shift its first scan input is deselected like every other,
# but its register runs on apb_clk, so the port counts from apb_clk's mean
# arrival with the same budget: counted from core_clk's, the port's own
# reference arrival would be read as part of a core-to-APB crossing.
set scan_inputs {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend scan_inputs "scan_in\[$bit\]"
}
if {$mode eq "shift"} {
  lappend scan_inputs "scan_in\[19\]"
} else {
  set_input_delay {*}$apb_reference -max $test_delay [get_ports {scan_in[19]}]
  set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[19]}]
}
set_input_delay  {*}$test_reference -max $test_delay [get_ports $scan_inputs]
set_input_delay  {*}$test_reference -min 0 [get_ports $scan_inputs]
set_output_delay {*}$test_reference -max $test_delay [get_ports {scan_out[*]}]
set_output_delay {*}$test_reference -min 0 [get_ports {scan_out[*]}]

# scan_en and test_mode are static in every sign-off mode, where case
# analysis holds them. The flow leaves them free, so that both the functional
# and the shift paths into every scan flop are timed and repaired.
if {$mode eq "flow"} {
  set_input_delay {*}$test_reference 0 [get_ports {scan_en test_mode}]
  # test_mode selects each root's source and never switches under a running
  # clock, so its paths, the test muxes' clock gating checks among them, are
  # left to sign-off, where case analysis holds it.
  set_false_path -from [get_ports test_mode]
  # scan_en changes between shift and capture while the tester holds
  # scan_clk, so its own paths have no single-cycle bound; the electrical
  # repair bounds its buffer tree by slew, and sign-off holds it by case
  # analysis.
  set_false_path -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Their bound below ignores clock latency, so they launch at the clock's
# source edge. Counted from a register's arrival, as the port budgets are,
# the bound lost that arrival (some 800 ps for mem_rst_n, run top-cts-h).
set async_inputs [get_ports {core_rst_n mem_rst_n apb_rst_n rate_lo[*]}]
set_input_delay -clock $channel_clock 0 [get_ports {mem_rst_n rate_lo[*]}]
set_input_delay -clock $core_clock 0 [get_ports core_rst_n]
set_input_delay -clock $apb_clock 0 [get_ports apb_rst_n]

# The resets and rate_lo are asynchronous and each enters two-flop
# synchronizers, so only the delay to their first stages is bounded.
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
# A synchronizer resolves any arrival, so these inputs have no hold check.
set_false_path -hold -from $async_inputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

if {$mode ne "shift"} {
  # The APB bridge's request and acknowledge and the register file's reply
  # cross through synchronizers; each is bounded by the core period.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
  # Same crossings, core to APB.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
  # A synchronizer resolves a crossing at any arrival, so none has a hold check.
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
  # Same for the core-to-APB direction.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
}

# The switches' enables cross between the two memory clocks through
# synchronizers, bounded by the faster period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mem_hi_clk] -to [get_clocks mem_lo_clk]
# Same crossings, low to high, which include rate_ack's sample of the
# low-rate enable.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mem_lo_clk] -to [get_clocks mem_hi_clk]
# A synchronizer resolves a crossing at any arrival, so none has a hold check.
set_false_path -hold -from [get_clocks mem_hi_clk] -to [get_clocks mem_lo_clk]
# Same for the low-to-high direction.
set_false_path -hold -from [get_clocks mem_lo_clk] -to [get_clocks mem_hi_clk]

if {$mode eq "shift"} {
  # In shift rate_ack's register runs on scan_clk, and its deselected data
  # input still sees the low-rate enable, a crossing like the others.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks mem_lo_clk] -to [get_clocks scan_clk]
  # The register shifts its scan input instead, so this path has no hold check.
  set_false_path -hold -from [get_clocks mem_lo_clk] -to [get_clocks scan_clk]
}
