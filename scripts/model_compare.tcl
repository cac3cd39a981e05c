# ============================================================================
# model_compare.tcl : hand-off timing model against flat timing
# ============================================================================

proc stop {item detail} {
  puts "FAIL $item $detail"
  puts "model_compare: FAIL $::mode $::corner $::side, $item"
  exit 1
}

set side   ""
set mode   ""
set corner ""

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop setup "$name is not set"
  }
  return $::env($name)
}

proc readable {files} {
  foreach file $files {
    if {![file readable $file]} {
      stop setup "missing input $file"
    }
  }
}

set side   [setting COMPARE_SIDE]
set mode   [setting COMPARE_MODE]
set corner [setting COMPARE_CORNER]
set design [expr {[info exists ::env(COMPARE_DESIGN)] ? $::env(COMPARE_DESIGN) : "cfe_top"}]
set out    [setting COMPARE_OUT]
set stem   $out/${mode}_$corner
file mkdir $out

# A slack difference beyond this, in ps, fails the port's group. It is the
# hold uncertainty (8 ps) and 2 ps for rounding and the interpolation of
# the view's load tables, because a model error beyond the hold uncertainty
# would use up the margin that the chip keeps for hold.
set tolerance 10.0

# Port groups by base name, first match wins. Clock ports carry no data arc
# of their own and are not compared.
set port_groups {
  clock      {core_clk mem_hi_clk mem_lo_clk apb_clk scan_clk}
  axi_in     {axi_arready axi_rvalid axi_rdata axi_rresp axi_rlast}
  axi_out    {axi_arvalid axi_araddr axi_arlen axi_arsize axi_arburst axi_rready rate_ack}
  async_in   {core_rst_n mem_rst_n apb_rst_n rate_lo}
  code_in    {code_data code_layer code_valid}
  engine_out {code_ready tile_valid tile_first pos_valid pos_last}
  tile_data  {tile_data}
  pos_data   {pos_data}
  apb_in     {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}
  apb_out    {apb_prdata apb_pready apb_pslverr}
  scan_in    {scan_in}
  scan_out   {scan_out}
  test_in    {test_mode scan_en}
}

proc port_group {name} {
  regsub {\[\d+\]$} $name {} base
  foreach {group bases} $::port_groups {
    if {$base in $bases} {
      return $group
    }
  }
  return other
}

# The SDC's own messages are kept, and a constraint that matches nothing
# stops the session.
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set messages [sta::redirect_string_end]
  puts $messages
  if {$failed} {
    stop constraints "$file: $message"
  }
  if {[regexp -line {^Warning.*(not found|no valid objects|matches nothing).*$} $messages line]} {
    stop constraints "a constraint matches nothing: $line"
  }
  if {![llength [all_clocks]]} {
    stop constraints "no clock defined by $file"
  }
}

# Worst setup (max) and hold (min) slack of every clocked path through a
# port, in ps, or none. The port's own slack property cannot tell a port
# without paths from one at zero slack, so the paths are read one by one.
proc port_slacks {port} {
  set pin [sta::get_port_pin $port]
  set vertex [lindex [$pin vertices] 0]
  # An input without a timing endpoint behind it has no arc, though OpenSTA
  # gives its paths a slack against a required time of 0.
  if {[get_property $port direction] eq "input" &&
      ![llength [sta::find_fanout_pins [list $pin] 1 1 0 0 0 0]]} {
    return {none none}
  }
  set slacks {}
  foreach side {max min} {
    set worst none
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+)} [$path tag] -> clock] || $clock eq "unclocked" ||
            [string match "*(clock *" [$path tag]]} {
          continue
        }
        set slack [$path slack]
        if {abs($slack) > 1e-6} {
          continue
        }
        set slack [expr {$slack * 1e12}]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      $paths finish
    }
    lappend slacks [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]
  }
  return $slacks
}

# The kit's libraries warn on every read about timing groups on output pins,
# and every tap cell warns again at the link.
suppress_msg 1212 198

# ----------------------------------------------------------------------------
# Fault: one view with one arc dropped
# ----------------------------------------------------------------------------

# COMPARE_FAULT names a pin, optionally with a timing type (code_valid/
# setup_rising); every timing group of that pin, or only those of that type,
# is left out of the copy.
if {$side eq "fault"} {
  set source [setting COMPARE_MODEL]
  set copy   [setting COMPARE_FAULT_COPY]
  lassign [split [setting COMPARE_FAULT] /] fault_pin fault_type
  readable $source

  set channel [open $source]
  set lines [split [read $channel] \n]
  close $channel

  set kept {}
  set block {}
  set dropped 0
  set in_pin 0
  set depth 0
  foreach line $lines {
    if {!$in_pin && [string trim $line] eq "pin(\"$fault_pin\") \{"} {
      set in_pin 1
      set depth 0
    }
    if {$in_pin && $depth == 1 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set block [list $line]
      set block_depth 1
      set depth 2
      continue
    }
    if {[llength $block]} {
      lappend block $line
      set block_depth [expr {$block_depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$block_depth == 0} {
        if {$fault_type eq "" || [regexp "timing_type\\s*:\\s*$fault_type\\s*;" [join $block \n]]} {
          incr dropped
        } else {
          lappend kept {*}$block
        }
        set block {}
        set depth 1
      }
      continue
    }
    lappend kept $line
    if {$in_pin} {
      set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        set in_pin 0
      }
    }
  }
  if {!$dropped} {
    stop fault "no timing group[expr {$fault_type eq "" ? "" : " of type $fault_type"}] on pin $fault_pin in $source"
  }
  set channel [open $copy w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "planted: $dropped timing groups of pin $fault_pin dropped in $copy"
  exit 0
}

set libraries [setting COMPARE_LIBS]
readable $libraries
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop libraries "$library: $message"
  }
}

# ----------------------------------------------------------------------------
# Flat hierarchy
# ----------------------------------------------------------------------------

if {$side eq "flat"} {
  set top_netlist [setting COMPARE_TOP_NETLIST]
  set flat_spef   [setting COMPARE_FLAT_SPEF]
  set sdc         [setting COMPARE_SDC]
  set partition_netlist [expr {[info exists ::env(COMPARE_PARTITION_NETLIST)] ? $::env(COMPARE_PARTITION_NETLIST) : ""}]
  readable [concat $top_netlist $flat_spef $sdc $partition_netlist]

  if {[catch {
    if {$partition_netlist ne ""} {
      read_verilog $partition_netlist
    }
    read_verilog $top_netlist
    link_design $design
  } message]} {
    stop netlist $message
  }

  # Every partition copy must link, and no cell but the physical-only ones
  # may lack a timing view.
  set partitions {}
  set black_boxes {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
      if {[get_property $instance ref_name] eq "fetch_channel"} {
        lappend partitions [get_full_name $instance]
      }
    } elseif {[get_property $instance liberty_cell] eq "NULL" &&
              ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $instance ref_name]]} {
      dict incr black_boxes [get_property $instance ref_name]
    }
  }
  if {[dict size $black_boxes] || ($partition_netlist ne "" && ![llength $partitions])} {
    stop netlist "partitions linked: [llength $partitions]; cells without timing: $black_boxes"
  }
  puts "PASS netlist [llength $partitions] partitions linked"

  # Port delays count from the clock edge at the port in both sessions,
  # because the model holds no register for them to refer to. The SDC is
  # therefore read before the tree is marked built, and the clocks are
  # propagated afterwards.
  set ::env(SIGNOFF_MODE) $mode
  read_constraints $sdc
  set_propagated_clock [all_clocks]

  # The top's and partitions' extractions come stitched into one SPEF. A
  # name that it cannot place in the netlist loses its segment, so any
  # warning stops the session.
  sta::redirect_string_begin
  set failed [catch {read_spef $flat_spef} message]
  set messages [sta::redirect_string_end]
  set warnings [regexp -all -line {^Warning} $messages]
  if {$failed || $warnings} {
    puts [join [lrange [split [string trim $messages] \n] 0 9] \n]
    stop parasitics "$flat_spef: [expr {$failed ? $message : "$warnings warnings"}]"
  }

  # Port constraints for the model: every command of this mode that names
  # only ports and clocks. The derates are left out, on the premise that the
  # view's delays carry the late derate of the session that wrote it. Run
  # model-g found a clock-to-output arc between the nominal and the late
  # path; kept here, the derates did not bring the comparison within its
  # tolerance either.
  write_sdc -digits 4 $stem.mode.sdc
  set channel [open $stem.mode.sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set port_commands {}
  foreach command [split $text \n] {
    if {[regexp {^\s*(#|$)} $command] || [string match current_design* $command] ||
        [string match set_timing_derate* $command] ||
        [regexp {get_(pins|cells|nets|lib_cells|lib_pins)} $command]} {
      continue
    }
    if {[string match "*-reference_pin*" $command]} {
      stop constraints "port delay still refers to a register: $command"
    }
    lappend port_commands [regsub -all {\s+} $command " "]
  }
  set channel [open $stem.ports.sdc w]
  puts $channel [join $port_commands \n]
  close $channel

  # Wrapper around the model cell, with the top's own ports
  set buses [dict create]
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      stop ports "$name is $direction"
    }
    lappend ports [list $name $direction]
    set port_object($name) $port
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] low high
        dict set buses $base [list [expr {min($low, $bit)}] [expr {max($high, $bit)}] $direction]
      } else {
        dict set buses $base [list $bit $bit $direction]
      }
    } else {
      dict set buses $name [list {} {} $direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {base range} $buses {
    lassign $range low high direction
    lappend declarations [expr {$low eq "" ? "  $direction $base;" : "  $direction \[$high:$low\] $base;"}]
    lappend connections "    .$base\($base\)"
  }
  set channel [open $stem.wrapper.v w]
  puts $channel "module ${design}_model ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_model (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel

  # Slack at every port
  sta::find_requireds
  set channel [open $stem.flat w]
  set compared 0
  foreach entry [lsort -index 0 -dictionary $ports] {
    lassign $entry name direction
    lassign [port_slacks $port_object($name)] setup hold
    puts $channel "$name [port_group $name] $direction $setup $hold"
    if {$setup ne "none" || $hold ne "none"} {
      incr compared
    }
  }
  close $channel
  puts "PASS flat [llength $ports] ports, $compared with a clocked path"
  puts "model_compare: PASS $mode $corner flat"
  exit 0
}

if {$side ne "model"} {
  stop setup "COMPARE_SIDE '$side' is not flat, model or fault"
}

# ----------------------------------------------------------------------------
# Model in its wrapper
# ----------------------------------------------------------------------------

set model [setting COMPARE_MODEL]
readable [list $model $stem.flat $stem.ports.sdc $stem.wrapper.v]
if {[catch {read_liberty $model} message]} {
  stop model "$model: $message"
}
if {[sta::find_liberty_cell $design] eq "NULL"} {
  stop model "$model holds no cell $design"
}
if {[catch {
  read_verilog $stem.wrapper.v
  link_design ${design}_model
} message]} {
  stop model $message
}

# Each wrapper port must reach the model pin of the same name.
set channel [open $stem.flat]
set flat_lines [split [string trim [read $channel]] \n]
close $channel
set model_pins [dict create]
foreach pin [get_pins -of_objects [get_cells u_model]] {
  set name [get_property $pin lib_pin_name]
  set net [get_nets -quiet -of_objects $pin]
  dict set model_pins $name [expr {$net in {"" NULL} ? "" : [get_full_name $net]}]
}
set unmatched {}
foreach line $flat_lines {
  set name [lindex $line 0]
  if {![dict exists $model_pins $name] || [dict get $model_pins $name] ne $name} {
    lappend unmatched $name
  }
}
if {[llength $unmatched]} {
  stop model "[llength $unmatched] ports not joined to the model pin of their name: [join [lrange $unmatched 0 9] " "]"
}

read_constraints $stem.ports.sdc

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Differences are model slack less flat slack, so a positive one is an
# optimistic model.
foreach port [get_ports *] {
  set port_object([get_full_name $port]) $port
}
sta::find_requireds
array set found {}
array set compared {}
set channel [open $stem.ports w]
puts $channel [format "%-20s %-10s %10s %10s %8s %10s %10s %8s" port group \
  "flat setup" "model" diff "flat hold" "model" diff]
foreach line $flat_lines {
  if {[llength $line] != 5} {
    stop compare "flat line not parsed: $line"
  }
  lassign $line name group direction flat_setup flat_hold
  foreach value [list $flat_setup $flat_hold] {
    if {$value ne "none" && ![string is double -strict $value]} {
      stop compare "flat line not parsed: $line"
    }
  }
  if {$group eq "clock"} {
    continue
  }
  lassign [port_slacks $port_object($name)] model_setup model_hold
  lappend found($group,ports) $name
  set differences {}
  foreach check {setup hold} flat [list $flat_setup $flat_hold] model [list $model_setup $model_hold] {
    if {$flat eq "none" && $model eq "none"} {
      lappend differences -
    } elseif {$flat eq "none"} {
      lappend found($group,no_flat_$check) $name
      lappend differences flat?
    } elseif {$model eq "none"} {
      lappend found($group,no_model_$check) $name
      lappend differences model?
    } else {
      set difference [expr {$model - $flat}]
      if {![info exists found($group,$check)] || abs($difference) > abs([lindex $found($group,$check) 0])} {
        set found($group,$check) [list $difference $name]
      }
      set compared($name) 1
      lappend differences [format %.2f $difference]
    }
  }
  puts $channel [format "%-20s %-10s %10s %10s %8s %10s %10s %8s" $name $group \
    $flat_setup $model_setup [lindex $differences 0] $flat_hold $model_hold [lindex $differences 1]]
}
close $channel

# One line per group: the largest difference of each check and the ports
# whose arc one side lacks
set failures 0
set channel [open $stem.groups w]
foreach key [lsort [array names found *,ports]] {
  set group [lindex [split $key ,] 0]
  set count [llength $found($key)]
  set with_arcs 0
  foreach name $found($key) {
    incr with_arcs [info exists compared($name)]
  }
  set ok 1
  set fields {}
  set row [list $group $count $with_arcs]
  foreach check {setup hold} {
    if {[info exists found($group,$check)]} {
      lassign $found($group,$check) difference port
      lappend fields [format "%s %.1f ps at %s" $check $difference $port]
      lappend row [format %.1f $difference] $port
      if {abs($difference) > $tolerance} {
        set ok 0
      }
    } else {
      lappend fields "$check none"
      lappend row - -
    }
  }
  set missing {}
  foreach {side_name check} {model setup model hold flat setup flat hold} {
    if {[info exists found($group,no_${side_name}_$check)]} {
      set names $found($group,no_${side_name}_$check)
      set ok 0
      lappend missing "no $side_name $check arc on [llength $names] ([join [lrange $names 0 4] " "])"
    }
  }
  if {$group eq "other"} {
    set ok 0
    lappend missing "in no port group: [join [lrange $found($key) 0 4] " "]"
  }
  lappend row [llength $missing] [expr {$ok ? "PASS" : "FAIL"}]
  puts $channel [join $row " "]
  set line "$mode/$corner/$group [join $fields {, }], $with_arcs of $count ports compared"
  if {[llength $missing]} {
    append line ", [join $missing {, }]"
  }
  if {$ok} {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    incr failures
  }
}
close $channel

# A session that compares nothing proves nothing.
if {![array size compared]} {
  puts "FAIL $mode/$corner/all no port has an arc on both sides"
  incr failures
}

if {$failures} {
  puts "model_compare: FAIL $mode $corner, $failures groups beyond $tolerance ps, with a missing arc or with nothing compared"
  exit 1
}
puts "model_compare: PASS $mode $corner, every group within $tolerance ps"
