# ============================================================================
# flat_timing.tcl : flat timing of cfe_top through every partition
# ============================================================================

set failures 0
proc result {ok item {detail ""}} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $item $detail"
  } else {
    puts "FAIL $item $detail"
    incr failures
  }
}

# A session that cannot read its inputs stops with one FAIL line.
proc stop {item detail} {
  puts "FAIL $item $detail"
  puts "flat_timing: FAIL $::mode $::corner $item"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set start [clock seconds]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set mode   [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : ""}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]
if {$mode ni {high low shift}} {
  stop setup "FLAT_MODE '$mode' is not high, low or shift"
}
if {$corner ni {slow fast}} {
  stop setup "FLAT_CORNER '$corner' is not slow or fast"
}

foreach variable {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SPEF FLAT_SDC FLAT_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop setup "$variable is not set"
  }
}

# FLAT_TOP_SPEF none reads the top without parasitics, for a placed top only.
# Otherwise FLAT_SPEF is the top's and partitions' extraction stitched into one.
set top_spef  $::env(FLAT_TOP_SPEF)
set flat_spef $::env(FLAT_SPEF)
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) \
  $::env(FLAT_PARTITION_SPEF) $::env(FLAT_SDC)]
if {$top_spef ne "none"} {
  lappend inputs $top_spef $flat_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    stop setup "missing input $file"
  }
}

set fault [expr {[info exists ::env(FLAT_FAULT)] ? $::env(FLAT_FAULT) : ""}]
if {$fault ni {"" core_clock channel_clock spef boundary}} {
  stop setup "unknown fault $fault"
}

set partitions {}
for {set channel 0} {$channel < 8} {incr channel} {
  lappend partitions u_channel$channel
}

file mkdir $::env(FLAT_OUT)
set stem $::env(FLAT_OUT)/${mode}_$corner
puts "flat_timing: mode $mode, corner $corner, top $::env(FLAT_TOP_NETLIST), top parasitics $top_spef"

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The kit's libraries carry timing groups on output pins, which OpenSTA warns
# about on every read. Each tap cell, which has no timing view, would warn
# again at the link; the black box check below counts them instead.
suppress_msg 1212 198

foreach library $::env(FLAT_LIBS) {
  if {[catch {read_liberty $library} message]} {
    stop libraries "$library: $message"
  }
}

if {[catch {
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design cfe_top
} message]} {
  stop netlist $message
}

# Every partition copy must link to the partition netlist, and no cell but
# the physical-only ones may lack a timing view.
set missing {}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} {
    lappend missing $partition
  }
}
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq "NULL"} {
    set reference [get_property $instance ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
      dict incr black_boxes $reference
    }
  }
}
if {[llength $missing] || [dict size $black_boxes]} {
  stop netlist "partitions not linked: $missing; cells without timing: $black_boxes"
}
puts "PASS netlist [llength [get_cells -hierarchical *]] instances, partitions linked"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Parasitics are read before the SDC and again after it, because OpenSTA
# times a port load that is set after the SPEF wrongly until the SPEF is
# read again. A name that the SPEF
# cannot place in the netlist loses its segment, so any warning stops the
# session.
proc read_parasitics {args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set messages [sta::redirect_string_end]
  set warnings [regexp -all -line {^Warning} $messages]
  if {$failed || $warnings} {
    puts [join [lrange [split [string trim $messages] \n] 0 9] \n]
    stop parasitics "[lindex $args end]: [expr {$failed ? $message : "$warnings warnings"}]"
  }
}

# The stitched SPEF carries the planted parasitics faults itself.
proc read_all_parasitics {} {
  upvar #0 top_spef top_spef flat_spef flat_spef partitions partitions fault fault
  if {$top_spef ne "none"} {
    read_parasitics $flat_spef
  } else {
    foreach partition $partitions {
      if {$fault eq "spef" && $partition eq "u_channel2"} {
        puts "planted: no parasitics on u_channel2"
        continue
      }
      read_parasitics -path $partition $::env(FLAT_PARTITION_SPEF)
    }
  }
}

# The SDC takes each port budget's reference pin at the mean arrival of the
# built tree, as sign-off does, which reads the parasitics first. Read
# after the SDC alone, they left that choice to a tree without wires, and
# mode high's AXI budgets then counted from a register in u_channel1 at
# 701.8 ps, where the channel clocks' sinks spread from 619.2 to 709.3 ps at
# the slow corner (run flat-i).
read_all_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC propagates every clock and takes port references from the built
# trees once clock_tree_built is set.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[catch {with_output_to_variable sdc_messages { read_sdc $::env(FLAT_SDC) }} message]} {
  stop constraints $message
}
puts $sdc_messages
if {[regexp -line {^Warning.*(not found|no valid objects|matches nothing).*$} $sdc_messages line]} {
  stop constraints "a constraint matches nothing: $line"
}

# Inside each partition, core_clk and its channel clock meet only in Gray
# FIFOs and reset handshakes, which the partition's own constraints bound by
# the faster period without a hold check. The top's constraints see no such
# crossing at their level, so the partition's exceptions are repeated here.
# Timed as ordinary paths, the FIFO data read behind synchronized pointers
# missed hold by up to 104 ps (run top-route-d).
if {$mode ne "shift"} {
  set channel_clock [expr {$mode eq "low" ? "mem_lo_clk" : "mem_hi_clk"}]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $channel_clock]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $channel_clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $channel_clock]
  set_false_path -hold -from [get_clocks $channel_clock] -to [get_clocks core_clk]
}

# In shift both clock pins of a partition carry scan_clk, so the first
# stages of its synchronizers, which are on no chain, sample the other
# clock's registers as ordinary paths, and the top's trees reach the two pins
# at different times: those stages missed hold by up to 28.8 ps at the fast
# corner (run flat-k). In shift no value of a flop that is on no chain
# reaches a scan flop or a scan output: the partition's scan shift test holds
# all of them at X and its chains shift as before (make scan-shift-unknown).
# Their hold is therefore not checked in shift; their setup still is.
if {$mode eq "shift"} {
  set first_stages {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ DFFHQN*"] {
    set name [get_full_name $cell]
    if {[string match {u_channel[0-7]/*} $name] && [string match {*meta$_DFF_P_} $name]} {
      lappend first_stages [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  if {![llength $first_stages]} {
    stop constraints "no synchronizer first stage found in the partitions"
  }
  set_false_path -hold -to $first_stages
  puts "NOTE hold: [llength $first_stages] synchronizer first stages in the partitions have no hold check in shift"
}

# Again after the SDC, for its port loads
read_all_parasitics

set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
result [expr {![llength $ideal]}] propagated_clocks "[llength [all_clocks]] clocks, ideal: $ideal"

# A driver without parasitics counts unless its net has no load (CTS dummy
# loads, tie cells and ports left unused). Without top parasitics only the
# partitions' own drivers are held to this.
proc load_kind {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    # Ports take no -of_objects query; the port's net bears its name.
    set net [get_nets -quiet $name]
  } else {
    return unknown
  }
  if {$net eq "" || $net eq "NULL"} {
    return none
  }
  set kind none
  set crossing 0
  foreach other [sta::net_connected_pins_sorted $net] {
    if {[get_full_name $other] eq $name} {
      continue
    }
    # A top-level port answers no pin property; an output port is a load.
    if {[catch {get_property $other is_hierarchical} hierarchical]} {
      set kind inside
    } elseif {$hierarchical} {
      set crossing 1
    } elseif {[get_property $other direction] eq "input"} {
      set kind inside
    }
  }
  # A partition tie cell on a pin that the top leaves open crosses the
  # boundary but loads nothing; it counts as without load.
  return [expr {$kind eq "inside" && $crossing ? "boundary" : $kind}]
}

proc annotation_misses {top_spef} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    return [list -1 "report not parsed"]
  }
  set misses [dict create]
  set section ""
  set dangling 0
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section whole
      continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
      set section partial
      continue
    }
    # Partly annotated drivers list their missing loads one level deeper.
    if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set region [expr {[regexp {^(u_channel\d+)/} $name -> partition] ? $partition : "top"}]
    if {$region eq "top" && $top_spef eq "none"} {
      continue
    }
    set loads [load_kind $name]
    if {$section eq "whole" && $loads eq "none"} {
      incr dangling
      continue
    }
    # A partition's output net takes its parasitics from the top's SPEF.
    if {$loads eq "boundary" && $top_spef eq "none"} {
      continue
    }
    dict incr misses $region
  }
  set total [tcl::mathop::+ 0 {*}[dict values $misses]]
  return [list $total "$unannotated unannotated and $partial partly annotated drivers, $dangling without load, missing by region: $misses"]
}

lassign [annotation_misses $top_spef] misses detail
result [expr {$misses == 0}] parasitics $detail
if {$top_spef eq "none"} {
  puts "NOTE parasitics: the top is read without parasitics"
}

# ----------------------------------------------------------------------------
# Planted clock faults
# ----------------------------------------------------------------------------

# Delay on the net from the top's driver into one partition's clock pin, as a
# broken or detoured clock route would give.
proc delay_entry {partition port delay} {
  set net [get_nets -of_objects [get_pins $partition/$port]]
  set drivers {}
  set loads {}
  foreach pin [sta::net_connected_pins_sorted $net] {
    if {[catch {get_property $pin is_hierarchical} hierarchical] || $hierarchical} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } elseif {[string match $partition/* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  if {![llength $drivers] || ![llength $loads]} {
    stop fault "no driver or load on $partition/$port"
  }
  set_assigned_delay -net -from $drivers -to $loads $delay
  puts "planted: $delay ps on $partition/$port ([llength $loads] loads)"
}

switch -- $fault {
  core_clock    { delay_entry u_channel3 core_clk 400 }
  channel_clock { delay_entry u_channel5 ch_clk 800 }
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

proc slack_figures {side} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 3]
  with_output_to_variable total [list report_tns -$side -digits 3]
  if {![regexp "worst slack $side (\\S+)" $worst -> wns] || ![string is double -strict $wns] ||
      ![regexp "tns $side (\\S+)" $total -> tns] || ![string is double -strict $tns] ||
      abs($wns) > 1e9} {
    return {}
  }
  set violators [sta::endpoint_violation_count $side]
  return [list $wns $tns $violators]
}

set figures [dict create mode $mode corner $corner top_spef $top_spef fault [expr {$fault eq "" ? "none" : $fault}]]
set timing_ok 1
foreach {check side} {setup max hold min} {
  set values [slack_figures $side]
  if {![llength $values]} {
    result 0 $check "report not parsed, or no constrained path"
    set timing_ok 0
    continue
  }
  lassign $values wns tns violators
  set ok [expr {$wns >= 0}]
  set timing_ok [expr {$timing_ok && $ok}]
  result $ok $check "WNS $wns ps, TNS $tns ps, $violators violating endpoints"
  dict set figures ${check}_wns $wns
  dict set figures ${check}_tns $tns
  dict set figures ${check}_violators $violators
}

report_checks -path_delay max -group_path_count 10 -format end > $stem.paths
report_checks -path_delay min -group_path_count 10 -format end >> $stem.paths
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $stem.paths
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $stem.paths

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# Every register and SRAM clock pin, with the late latency of its active edge
# for each clock that reaches it. The edge and path helpers come from the
# sign-off SDC library that the constraints source.
set sram_clocks {}
foreach instance [get_cells -hierarchical -filter "ref_name == fakeram7_256x256" *] {
  lappend sram_clocks [get_pins -of_objects $instance -filter "name == clk"]
}
# OpenSTA already counts the SRAMs among the registers, by their timing
# checks. They are named here as well so that none can drop out, and each
# pin is taken once.
set sinks {}
set seen [dict create]
foreach pin [concat [all_registers -clock_pins] $sram_clocks] {
  if {![dict exists $seen [get_full_name $pin]]} {
    dict set seen [get_full_name $pin] 1
    lappend sinks $pin
  }
}

set latency [dict create]
set unclocked {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set name [get_full_name $pin]
  set clocked 0
  dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
    set clock [lindex $key 0]
    set clocked 1
    if {![dict exists $latency $clock $name] || $seconds > [dict get $latency $clock $name]} {
      dict set latency $clock $name $seconds
    }
  }
  if {!$clocked} {
    lappend unclocked $name
  }
}
# In shift, scan_en holds every clock gate's test enable at 1, and OpenSTA
# passes no edge through a gate whose enable is constant, so the registers
# behind a gate go unclocked there and are only counted.
proc behind_gate {pin} {
  upvar #0 gate_of_net gate_of_net
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set name [get_full_name $net]
  if {[dict exists $gate_of_net $name]} {
    return [dict get $gate_of_net $name]
  }
  set gated 0
  foreach other [sta::net_connected_pins_sorted $net] {
    if {[catch {get_property $other is_hierarchical} hierarchical] || $hierarchical ||
        [get_property $other direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $other]
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference]} {
      set gated 1
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $reference]} {
      set gated [behind_gate [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  dict set gate_of_net $name $gated
  return $gated
}

set gate_of_net [dict create]
set gated 0
if {$mode eq "shift"} {
  set ungated {}
  foreach name $unclocked {
    if {[behind_gate [get_pins $name]]} {
      incr gated
    } else {
      lappend ungated $name
    }
  }
  set unclocked $ungated
}
result [expr {![llength $unclocked]}] clocked \
  "[llength $sinks] register and SRAM clock pins ([llength $sram_clocks] SRAM), unclocked: [llength $unclocked] [lrange $unclocked 0 4]"
foreach name [lrange $unclocked 0 49] {
  puts "  unclocked $name"
}
if {$gated} {
  puts "NOTE clocked: $gated registers behind clock gates carry no clock in shift"
}

# ----------------------------------------------------------------------------
# Skew and insertion, slow corner
# ----------------------------------------------------------------------------

# Skew is the spread of late latencies over every sink of the clock, not
# report_clock_skew, which looks only at register pairs joined by a path and
# cannot split the channel clocks by partition.
proc spread {clock names} {
  upvar #0 latency latency
  set values {}
  foreach name $names {
    if {[dict exists $latency $clock $name]} {
      lappend values [dict get $latency $clock $name]
    }
  }
  if {![llength $values]} {
    return {}
  }
  set early [tcl::mathfunc::min {*}$values]
  set late  [tcl::mathfunc::max {*}$values]
  return [list [llength $values] [ps [expr {$late - $early}]] [ps $late] [ps $early]]
}

proc target {item figure limit} {
  upvar #0 figures figures
  if {$figure eq ""} {
    result 0 $item "no sink measured"
    dict set figures $item none
    return
  }
  result [expr {$figure <= $limit}] $item "$figure ps (at most $limit)"
  dict set figures $item $figure
}

if {$corner eq "slow" && $mode in {high low}} {
  set channel_clock [expr {$mode eq "high" ? "mem_hi_clk" : "mem_lo_clk"}]

  set core_sinks [expr {[dict exists $latency core_clk] ? [dict keys [dict get $latency core_clk]] : {}}]
  lassign [spread core_clk $core_sinks] count skew insertion earliest
  puts "core_clk: $count sinks, latency $earliest to $insertion ps"
  target skew/core_clk $skew 100
  target insertion/core_clk $insertion 600

  # Each switch output feeds its partition's ch_clk pin and the top's
  # acknowledge register; both count as sinks of that channel clock.
  for {set channel 0} {$channel < 8} {incr channel} {
    set roots [get_pins -quiet -of_objects [get_cells -quiet u_switch$channel/u_scan_mux/*] -filter "direction == output"]
    set names {}
    if {[llength $roots]} {
      foreach pin [sta::find_fanout_pins $roots 1 1 0 0 0 0] {
        lappend names [get_full_name $pin]
      }
    }
    lassign [spread $channel_clock $names] count skew insertion earliest
    lassign [spread $channel_clock [lsearch -all -inline -glob $names u_channel$channel/*]] inner_count inner_skew
    puts "ch_clk\[$channel\] ($channel_clock): $count sinks, latency $earliest to $insertion ps, inside the partition $inner_skew ps over $inner_count"
    target skew/ch_clk$channel $skew 80
    target insertion/ch_clk$channel $insertion 700
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set seconds [expr {[clock seconds] - $start}]
dict set figures seconds $seconds
dict set figures timing [expr {$timing_ok ? "PASS" : "FAIL"}]
dict set figures failures $failures
set channel [open $stem.result w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel

set line [format "%s %s setup %s ps hold %s ps, %s s" $mode $corner \
  [expr {[dict exists $figures setup_wns] ? [dict get $figures setup_wns] : "none"}] \
  [expr {[dict exists $figures hold_wns] ? [dict get $figures hold_wns] : "none"}] $seconds]
if {$failures} {
  puts "flat_timing: FAIL $line, $failures checks failed"
  exit 1
}
puts "flat_timing: PASS $line"
