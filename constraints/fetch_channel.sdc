# ============================================================================
# fetch_channel.sdc : partition constraints for every mode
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
  error "fetch_channel.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 1000
set scan_period 10000
set hold_uncertainty 8

if {$mode eq "low"} {
  set channel_clock  mem_lo_clk
  set channel_period 2000
} else {
  set channel_clock  mem_hi_clk
  set channel_period 1000
}

if {$mode eq "shift"} {
  create_clock -name scan_clk -period $scan_period [get_ports {core_clk ch_clk}]
  set core_clock    scan_clk
  set channel_clock scan_clk
  set test_clock    scan_clk
} else {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name $channel_clock -period $channel_period [get_ports ch_clk]
  set core_clock core_clk
  set test_clock core_clk
}

if {$mode eq "flow" && $tree_built} {
  create_clock -name scan_clk -period $scan_period -add [get_ports {core_clk ch_clk}]
}

# Setup uncertainty is 3% of each period.
foreach clock [get_clocks *] {
  set period [get_property $clock period]
  set_clock_uncertainty -setup [expr {0.03 * $period}] $clock
  set_clock_uncertainty -hold $hold_uncertainty $clock
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Scan clock beside the functional clocks
# ----------------------------------------------------------------------------

if {$mode eq "flow" && $tree_built} {
  # A static test mux at the top drives either scan_clk or the functional
  # clock onto each clock pin, never both, so their paths are excluded.
  set_clock_groups -physically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks [list core_clk $channel_clock]]
}

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

if {$mode in {high low}} {
  # Functional modes run with scan off and the reset synchronizers in use.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # Shift selects every scan input and releases the synchronized resets.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set axi_inputs   [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs  [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set core_inputs  [get_ports {core_rst_n desc_valid desc_addr[*] desc_flush wr_ready slot_open[*] slot_gen[*]}]
set core_outputs [get_ports {desc_ready wr_valid wr_slot wr_row[*] wr_data[*] stat_*}]
set test_inputs  [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set test_controls [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# AXI read port (channel clock)
# ----------------------------------------------------------------------------

# The top's port budget is 40% of the channel period outside the die. The
# partition allows 45%, leaving 5% for the top's port buffer and the short
# wire from the south edge to the partition's pins.
set axi_delay [expr {0.45 * [get_property [get_clocks $channel_clock] period]}]

# In shift the top's scan clock reaches ch_clk through the channel clock
# switch's test mux, so the AXI registers land up to some 100 ps after the
# scan clock's mean arrival at the top's registers, from which the top's AXI
# budget counts (analysis shift-c). The AXI inputs may then change that long
# before this partition's own mean, and the partition pads them (analysis
# shift-d). The flow pads with 10 ps more, since the routed parasitics take
# some back. A buffer that gives 1 ps of hold at FF costs nearly 3 ps of
# setup at SS, so the flow keeps 30 ps of the data inputs' setup aside. The
# handshake inputs get none: their setup paths run through the tracker and
# the walker, and a reserve there stops the repair from padding their short
# paths at all (run fc-route-i).
set axi_data_inputs      [get_ports {axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_handshake_inputs [get_ports {axi_arready axi_rvalid}]
set data_lead      0
set handshake_lead 0
set setup_reserve  0
if {$mode eq "shift"} {
  set data_lead      85
  set handshake_lead 90
} elseif {$mode eq "flow"} {
  set data_lead      95
  set handshake_lead 100
  set setup_reserve  30
}
set channel_reference [at_mean_arrival $channel_clock]
set_input_delay  {*}$channel_reference -max [expr {$axi_delay + $setup_reserve}] $axi_data_inputs
set_input_delay  {*}$channel_reference -max $axi_delay $axi_handshake_inputs
set_input_delay  {*}$channel_reference -min [expr {-$data_lead}] $axi_data_inputs
set_input_delay  {*}$channel_reference -min [expr {-$handshake_lead}] $axi_handshake_inputs
set_output_delay {*}$channel_reference -max $axi_delay $axi_outputs
set_output_delay {*}$channel_reference -min 0 $axi_outputs

# ----------------------------------------------------------------------------
# Descriptor, tile write, slot and status ports (core clock)
# ----------------------------------------------------------------------------

# The top registers these signals in the logic band above the partition, so
# each side of the pin takes half of the core period.
set core_delay [expr {0.5 * [get_property [get_clocks $core_clock] period]}]
set core_reference [at_mean_arrival $core_clock]
set_input_delay  {*}$core_reference -max $core_delay $core_inputs
set_input_delay  {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $core_delay $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The test controller's budget is 5.5 ns of the shift period. In the other
# modes scan_in reaches only deselected scan inputs and scan_out is held at 0,
# so the core-side budget stands in.
if {$test_clock eq "scan_clk"} {
  set test_delay 5500
} else {
  set test_delay $core_delay
}
set test_reference [at_mean_arrival $test_clock]
set_input_delay  {*}$test_reference -max $test_delay $test_inputs
set_input_delay  {*}$test_reference -min 0 $test_inputs
set_output_delay {*}$test_reference -max $test_delay $test_outputs
set_output_delay {*}$test_reference -min 0 $test_outputs

# scan_en and test_mode are static in every sign-off mode, where case
# analysis holds them. The flow leaves them free and gives them a core
# period, which bounds their buffer trees.
if {$mode eq "flow"} {
  set_input_delay {*}$test_reference 0 $test_controls
}

# ----------------------------------------------------------------------------
# Memory reset (asynchronous input)
# ----------------------------------------------------------------------------

set_input_delay {*}[at_mean_arrival $channel_clock] 0 [get_ports mem_rst_n]

# mem_rst_n is asynchronous and enters a two-flop synchronizer on ch_clk, so
# only its delay to the first stage is bounded.
set_max_delay $channel_period -ignore_clock_latency -from [get_ports mem_rst_n]
# The synchronizer resolves any arrival, so the input has no hold check.
set_false_path -hold -from [get_ports mem_rst_n]

# ----------------------------------------------------------------------------
# Crossings between core_clk and the channel clock
# ----------------------------------------------------------------------------

if {$mode ne "shift"} {
  set crossing_delay [expr {min($core_period, $channel_period)}]

  # The clocks are asynchronous. Every path between them is a Gray pointer,
  # a reset handshake or FIFO data read behind synchronized pointers, so
  # each is bounded by the faster period to keep pointer skew under a cycle.
  set_max_delay $crossing_delay -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_clocks $channel_clock]
  # Same crossings seen from the channel side.
  set_max_delay $crossing_delay -ignore_clock_latency \
    -from [get_clocks $channel_clock] -to [get_clocks core_clk]
  # A synchronizer resolves a crossing at any arrival, so none has a hold check.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $channel_clock]
  # Same for the channel-to-core direction.
  set_false_path -hold -from [get_clocks $channel_clock] -to [get_clocks core_clk]
}
