# ============================================================================
# channel_clocks.tcl : channel clock registers of the top level against the
#                      partitions' channel clock registers
# ============================================================================

# Sourced by macro_clocks.tcl, after the partitions' channel clock pins are
# back on their switches' outputs and before the switches' scan inputs are
# tapped. It uses that script's procedures (arrival, iterm_name, iterm_point,
# view_insertion) and keeps its own variables inside channel_clocks, so that
# none of the caller's changes. All chains of a step grow together, round by
# round, with one parasitic estimate a round.
#
# The AXI ports' budgets count from the mean arrival of the channel clock at
# the registers that the top level sees, and those are the six registers of
# each clock switch (two synchronizers and the enable on each source clock,
# and rate_ack on the switched clock). Straight from the spines they are
# clocked some 230 ps before the partitions' AXI registers, which sit behind
# each partition's own channel clock tree, so every AXI input of every
# partition missed hold at the top by about 100 ps and took hold buffers in
# the port buffer strip (run top-grt-c).
#
# Two steps bring the two sets of registers together:
#   1. the partitions' channel clock pins are levelled to the latest of them
#      with delay stages between the switch's output and the pin;
#   2. each switch's registers get delay stages of their own, so that they
#      are clocked at their partition's pin arrival plus the partition's
#      channel clock insertion from its slow view.
# The aim in step 2 lies CHANNEL_REGISTER_OFFSET_PS (slow corner) after the
# partition's registers, and CHANNEL_RATE_ACK_OFFSET_PS for rate_ack. The
# partition pads its AXI inputs for the scan clock's lateness in shift,
# which costs them setup at SS and leaves them about 100 ps of hold at FF in
# the functional modes, while the AXI outputs keep some 350 ps of setup at
# SS (analysis shift-d). Negative offsets move part of the outputs' setup
# margin to the inputs: the mean of each switch's six registers, from which
# the AXI budgets count, stands 60 ps before the partition's registers.
# rate_ack is a sink of the channel clock over the hierarchy, whose skew it
# must not widen, so it stays nearer the partition's registers, within the
# port skew limit of that mean. The switch's clock gates stay on the spine,
# so the enables that they latch are launched after the gates' clock, whose
# hold keeps that difference.

# Mean latest arrival of a clock at a list of iterms, in ps, or ""
proc iterm_mean {iterms clock} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [arrival [iterm_name $iterm] $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Grows one delay chain for each group until the mean arrival of the group's
# clock at its loads comes within half a stage of its target. A group is a
# dict: net (where its chain starts), loads (iterms moved to the chain's
# end), clock, target (ps). A stage cannot be taken back, so the first round
# aims at two thirds of the way, the second at all of it in whole stages
# below the target, and the last rounds to the nearest stage; each round
# takes the stage delay that the round before measured, never below three
# quarters of the nominal one (the first stage in front of a heavy load also
# unloads the driver, so it can add much less than the rest). Returns the
# groups with before, reached and stages added.
proc delay_groups {groups nominal master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set state {}
  foreach group $groups {
    set before [iterm_mean [dict get $group loads] [dict get $group clock]]
    if {$before eq ""} {
      utl::error FLW 921 "No arrival of [dict get $group clock] at the loads of [[dict get $group net] getName]."
    }
    lassign [iterm_point [lindex [dict get $group loads] 0]] x y
    dict set group before $before
    dict set group reached $before
    dict set group stage $nominal
    dict set group end [dict get $group net]
    dict set group added 0
    dict set group x $x
    dict set group y $y
    lappend state $group
  }
  foreach share {0.67 1.0 1.0} rounding {floor floor round} {
    set grown {}
    set changed 0
    foreach group $state {
      set gap [expr {$share * ([dict get $group target] - [dict get $group reached]) / [dict get $group stage]}]
      set stages [expr {int([tcl::mathfunc::$rounding $gap])}]
      dict set group round_stages [expr {max(0, $stages)}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set count $::channel_delay_count
        set buffer [odb::dbInst_create $block $master clkbuf_channel_delay_$count]
        set next [odb::dbNet_create $block clknet_channel_delay_$count]
        $next setSigType CLOCK
        foreach pin [$buffer getITerms] {
          if {[$pin isInputSignal]} {
            $pin connect [dict get $group end]
          } elseif {[$pin isOutputSignal]} {
            $pin connect $next
          }
        }
        set added [dict get $group added]
        $buffer setLocation [expr {[dict get $group x] + (1 + $added % 6) * $dbu}] \
                            [expr {[dict get $group y] + ($added / 6 + 1) * round(0.27 * $dbu)}]
        $buffer setPlacementStatus PLACED
        dict set group end $next
        dict set group added [expr {$added + 1}]
        incr ::channel_delay_count
        set changed 1
      }
      if {$stages > 0} {
        foreach iterm [dict get $group loads] {
          $iterm connect [dict get $group end]
        }
      }
      lappend grown $group
    }
    set state $grown
    if {!$changed} {
      continue
    }
    estimate_parasitics -placement
    set measured {}
    foreach group $state {
      set stages [dict get $group round_stages]
      if {$stages > 0} {
        set after [iterm_mean [dict get $group loads] [dict get $group clock]]
        dict set group stage [expr {max(0.75 * $nominal, ($after - [dict get $group reached]) / $stages)}]
        dict set group reached $after
      }
      lappend measured $group
    }
    set state $measured
  }
  return $state
}

proc channel_clocks {} {
  set block       [ord::get_db_block]
  set hi_clock    mem_hi_clk
  set lo_clock    mem_lo_clk
  set nominal     $::env(CHANNEL_DELAY_STAGE_PS)
  set offset      $::env(CHANNEL_REGISTER_OFFSET_PS)
  set rate_ack_offset $::env(CHANNEL_RATE_ACK_OFFSET_PS)
  set master      [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  set ::channel_delay_count 0

  # --------------------------------------------------------------------------
  # 1. Partition channel clock pins level with the latest
  # --------------------------------------------------------------------------

  set partitions {}
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    if {$pin_name eq "ch_clk"} {
      lappend partitions $inst_name
    }
  }
  set latest 0.0
  foreach inst_name $partitions {
    set time [arrival $inst_name/ch_clk $hi_clock]
    if {$time eq ""} {
      utl::error FLW 922 "No arrival of $hi_clock at $inst_name/ch_clk."
    }
    set latest [expr {max($latest, $time)}]
  }
  set groups {}
  foreach inst_name $partitions {
    set iterm [[$block findInst $inst_name] findITerm ch_clk]
    lappend groups [dict create net [$iterm getNet] loads [list $iterm] clock $hi_clock \
                      target $latest label $inst_name/ch_clk]
  }
  foreach group [delay_groups $groups $nominal $master] {
    utl::info FLW 923 [format "%s: %.1f ps, %d delay stages, %.1f ps (latest %.1f ps)." \
      [dict get $group label] [dict get $group before] [dict get $group added] \
      [dict get $group reached] $latest]
  }

  # --------------------------------------------------------------------------
  # 2. Switch registers at their partition's channel clock registers
  # --------------------------------------------------------------------------

  set insertion [view_insertion ch_clk]
  set groups {}
  foreach inst_name $partitions {
    regexp {([0-9]+)$} $inst_name - channel
    # One chain for each clock: the registers on the switched clock
    # (rate_ack), and those on each source clock, whose leaf nets differ.
    set members {}
    foreach inst [$block getInsts] {
      if {![string match u_switch$channel/* [$inst getName]] ||
          ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {[string match ch_clk* [[$clock_pin getNet] getName]]} {
        set key switched
      } elseif {[arrival [iterm_name $clock_pin] $hi_clock] ne ""} {
        set key $hi_clock
      } else {
        set key $lo_clock
      }
      dict lappend members $key $clock_pin
    }
    if {[dict size $members] == 0} {
      utl::error FLW 924 "No registers in u_switch$channel."
    }
    # The flow's mode holds the low-rate gate shut, so mem_lo_clk reaches no
    # channel clock pin: its pin arrival is the high-rate one plus the
    # difference between the two spines at the switch's gates.
    set pin_time [arrival $inst_name/ch_clk $hi_clock]
    set hi_gate  [arrival u_switch$channel/u_hi_gate/u_icg/CLK $hi_clock]
    set lo_gate  [arrival u_switch$channel/u_lo_gate/u_icg/CLK $lo_clock]
    if {$pin_time eq "" || $hi_gate eq "" || $lo_gate eq ""} {
      utl::error FLW 925 "No arrival of the channel clocks at $inst_name/ch_clk or at u_switch$channel's gates."
    }
    dict for {key loads} $members {
      set group_clock [expr {$key eq $lo_clock ? $lo_clock : $hi_clock}]
      if {$key eq "switched"} {
        set aim [expr {$pin_time + $insertion + $rate_ack_offset}]
      } else {
        set aim [expr {$pin_time + $insertion + $offset}]
      }
      if {$group_clock eq $lo_clock} {
        set aim [expr {$aim + $lo_gate - $hi_gate}]
      }
      set net [[lindex $loads 0] getNet]
      lappend groups [dict create net $net loads $loads clock $group_clock target $aim \
                        label "u_switch$channel: [llength $loads] registers on [$net getName] ($group_clock)"]
    }
  }
  foreach group [delay_groups $groups $nominal $master] {
    utl::info FLW 926 [format "%s, %.1f ps, %d delay stages, %.1f ps (aim %.1f ps)." \
      [dict get $group label] [dict get $group before] [dict get $group added] \
      [dict get $group reached] [dict get $group target]]
  }

  if {$::channel_delay_count > 0} {
    detailed_placement
    global_connect
    estimate_parasitics -placement
  }
  utl::info FLW 927 "$::channel_delay_count channel clock delay stages."
}

channel_clocks
