# ============================================================================
# core_clock_latency.tcl : core_clk late latency at every top sink
# ============================================================================

# Run by make core-clock-latency, which loads the slow corner alone.
# CORE_LATENCY_PARASITICS is placement, global_routing or a SPEF file.
# CORE_LATENCY_CLOCK_RC = platform keeps the platform's clock wire in place
# of the tree stage's M5 estimate.

set odb         $::env(CORE_LATENCY_ODB)
set parasitics  $::env(CORE_LATENCY_PARASITICS)
set out         $::env(CORE_LATENCY_OUT)
set clock_rc    [expr {[info exists ::env(CORE_LATENCY_CLOCK_RC)] ? $::env(CORE_LATENCY_CLOCK_RC) : "tree"}]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {$clock_rc eq "tree"} {
  source $::env(PROJECT_ROOT)/flow/common/cts_setup.tcl
}

# Sign-off's mode high on the built tree, with its derates
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) high
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

switch -- $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $parasitics }
}

# Arrivals are read from the search, so timing is updated first.
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Tree above each sink
# ----------------------------------------------------------------------------

# Clock gate, balance buffers and regional ungated buffer between a clock
# net and the trunk
proc tree_above {net} {
  global above
  set name [$net getName]
  if {[info exists above($name)]} {
    return $above($name)
  }
  set gate -
  set balance 0
  set ungated -
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
    }
    if {$input ne "" && $input ne "NULL" && [$input getNet] ne "NULL"} {
      lassign [tree_above [$input getNet]] gate balance ungated
    }
    if {[string match ICG* $master]} {
      set gate [$inst getName]
    }
    if {[string match clkbuf_balance_* [$inst getName]]} {
      incr balance
    }
    if {[string match clkbuf_core_ungated* [$inst getName]]} {
      set ungated [$inst getName]
    }
  }
  set above($name) [list $gate $balance $ungated]
  return $above($name)
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Late latency of each register's active edge, as flat timing reads it
set block [ord::get_db_block]
set file [open $out w]
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set late ""
  dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
    if {[lindex $key 0] eq "core_clk" && ($late eq "" || $seconds > $late)} {
      set late $seconds
    }
  }
  if {$late eq ""} {
    continue
  }
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set gate -
  set balance 0
  set ungated -
  if {$inst ne "NULL"} {
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net ne "NULL"} {
      lassign [tree_above $net] gate balance ungated
    }
  }
  puts $file [format "sink %s %.1f %s %d %s" $name [expr {$late * 1e12}] $gate $balance $ungated]
  incr count
  if {![string match u_channel*/core_clk $name]} {
    lappend top_arrivals [expr {$late * 1e12}]
  }
}

# Partition pins, with the slow view's insertion after them
set view [open [lsearch -inline $::env(SLOW_LIB_FILES) *fetch_channel_slow.lib]]
set text [read $view]
close $view
set start [string first {pin("core_clk")} $text]
set body [string range $text $start [expr {$start + 2000}]]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $body - view_min
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $body - view_max
for {set channel 0} {$channel < 8} {incr channel} {
  set pin [get_pins u_channel$channel/core_clk]
  set vertex [lindex [$pin vertices] 0]
  set late ""
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 0] eq "core_clk"} {
      set late [expr {$seconds * 1e12}]
    }
  }
  lassign [tree_above [[[$block findInst u_channel$channel] findITerm core_clk] getNet]] gate balance
  puts $file [format "partition u_channel%d/core_clk %.1f %s %s %s" $channel $late $view_min $view_max $balance]
  lappend earliest [expr {$late + $view_min}]
  lappend latest [expr {$late + $view_max}]
}
close $file

# Summary over the hierarchy
set top_arrivals [lsort -real $top_arrivals]
set low  [expr {min([lindex $top_arrivals 0], [tcl::mathfunc::min {*}$earliest])}]
set high [expr {max([lindex $top_arrivals end], [tcl::mathfunc::max {*}$latest])}]
set sum 0.0
foreach value $top_arrivals {
  set sum [expr {$sum + $value}]
}
puts [format "core_clock_latency: top registers %.1f to %.1f ps, mean %.1f ps; partitions %.1f to %.1f ps; skew %.1f ps, latest %.1f ps" \
  [lindex $top_arrivals 0] [lindex $top_arrivals end] [expr {$sum / [llength $top_arrivals]}] \
  [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest] [expr {$high - $low}] $high]
puts "core_clock_latency: $count core_clk sinks written to $out ($parasitics, clock wires $clock_rc)"
