# ============================================================================
# cts_pre.tcl : clock tree setup of cfe_top
# ============================================================================

# Clock nets are estimated on M5, as in the partition.
source $::env(PROJECT_ROOT)/flow/common/cts_setup.tcl
source $::env(PROJECT_ROOT)/flow/cfe_top/legalize_limits.tcl

# The tree builder puts every macro on one early macro tree, balanced against
# the clock gates' subtrees, which clocked the SRAMs and the partitions
# 200 to 500 ps away from the registers that they exchange data with. The
# macros' clock pins are therefore taken off their nets here, the tree is
# built on the top's registers and clock gates alone, and macro_clocks.tcl
# gives each pin a tap of its own afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { set pins {clk} }
    fetch_channel    { set pins {core_clk ch_clk} }
    default          { continue }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 960 "[$inst getName]/$pin has no clock net."
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 961 "[llength $::macro_clock_pins] macro clock pins held off the tree."

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# Some clock gates enable registers that placement spread along the whole
# logic band (the scorer's code and active registers, the position pipeline,
# the table read data), up to 570 um apart. The tree builder then gives the
# gate a long subtree of its own, which left these registers up to 300 ps
# from the rest. Each such gate is cloned so that every copy serves the
# registers within about 100 um, and the main tree spans the distance.
set clone_span [expr {100.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set clones 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [string match u_switch* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set gated [$output getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm [lindex [[$iterm getInst] getLocation] 0] [lindex [[$iterm getInst] getLocation] 1]]
    }
  }
  set sinks [lsort -integer -index 1 $sinks]
  set span [expr {[lindex [lindex $sinks end] 1] - [lindex [lindex $sinks 0] 1]}]
  set parts [expr {int(ceil($span / $clone_span))}]
  if {$parts < 2} {
    continue
  }
  set per_part [expr {int(ceil([llength $sinks] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $per_part}] [expr {($part + 1) * $per_part - 1}]]
    if {[llength $group] == 0} {
      continue
    }
    if {$part == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create [ord::get_db_block] $master [$inst getName]_part$part]
      set net [odb::dbNet_create [ord::get_db_block] [$gated getName]_part$part]
      $net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm isOutputSignal]} {
          continue
        }
        [$gate findITerm [[$iterm getMTerm] getName]] connect $pin_net
      }
      [$gate findITerm GCLK] connect $net
      foreach entry $group {
        [lindex $entry 0] connect $net
      }
      incr clones
    }
    set xs {}
    set ys {}
    foreach entry $group {
      lappend xs [lindex $entry 1]
      lappend ys [lindex $entry 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    $gate setLocation [lindex $xs $middle] [lindex $ys $middle]
    $gate setPlacementStatus PLACED
  }
}
utl::info FLW 962 "$clones clock gate clones added."
