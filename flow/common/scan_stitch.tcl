# ============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ============================================================================

# SCAN_CHAIN_ROOTS holds one entry per chain: the clock roots (ports, or the
# driving pin above the clock buffers and gates) whose flops that chain takes.
# Chains that share roots split those flops into bands. SCAN_CHAIN_BITS names
# the scan_in and scan_out bit of each chain (default 0, 1, ...). Chains run
# QN to SI, so each stage inverts.

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_roots $::env(SCAN_CHAIN_ROOTS)
set chain_count [llength $chain_roots]
if {[info exists ::env(SCAN_CHAIN_BITS)] && $::env(SCAN_CHAIN_BITS) ne ""} {
  set chain_bits $::env(SCAN_CHAIN_BITS)
} else {
  set chain_bits {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chain_bits $chain
  }
}

# Serpentine bands of 20 rows
set band_height [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Clock root of a net
# ----------------------------------------------------------------------------

# Walks up through buffers, inverters and clock gates to a port or to the
# first other driver.
proc clock_root {net} {
  global root_of_net
  if {[info exists root_of_net($net)]} {
    return $root_of_net($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set root "undriven:[$net getName]"
    } else {
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      set input  ""
      if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set input [$inst findITerm A]
      }
      if {$input ne "" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      } else {
        set root "[$inst getName]/[[$driver getMTerm] getName]"
      }
    }
  }
  set root_of_net($net) $root
  return $root
}

# ----------------------------------------------------------------------------
# Scan flops by root
# ----------------------------------------------------------------------------

set flops_of_root [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  dict lappend flops_of_root [clock_root $clock_net] $inst
}

# Roots may be glob patterns. Every root must belong to some chain, or its
# flops would stay unscanned.
proc claims {patterns root} {
  foreach pattern $patterns {
    if {[string match $pattern $root]} {
      return 1
    }
  }
  return 0
}
foreach root [dict keys $flops_of_root] {
  if {![claims [concat {*}$chain_roots] $root]} {
    error "scan_stitch: flops on clock root $root belong to no chain (SCAN_CHAIN_ROOTS)"
  }
}

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------

# North to south in bands, alternating east and west, starting at the north
# edge where the scan pins sit.
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {-($y / $band_height)}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# ----------------------------------------------------------------------------
# Share flops among chains
# ----------------------------------------------------------------------------

set members [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set members $chain {}
}

foreach root [lsort [dict keys $flops_of_root]] {
  set owners {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[claims [lindex $chain_roots $chain] $root]} {
      lappend owners $chain
    }
  }
  set ordered [serpentine [dict get $flops_of_root $root] $band_height]
  set total   [llength $ordered]
  set start   0
  foreach owner $owners {
    set share [expr {int(ceil(double($total - $start) / ([llength $owners] - [lsearch $owners $owner])))}]
    dict lappend members $owner {*}[lrange $ordered $start [expr {$start + $share - 1}]]
    incr start $share
  }
}

# ----------------------------------------------------------------------------
# Net helpers
# ----------------------------------------------------------------------------

proc output_net {block iterm prefix} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${prefix}_[[$iterm getInst] getId]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $port_name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_net"]
    $port connect $net
  }
  return $net
}

# Frees a scan_out port from the tie cell that the RTL's constant left on it.
proc free_output_port {block port_name} {
  set port [$block findBTerm $port_name]
  set old  [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set net [odb::dbNet_create $block "${port_name}_scan"]
  $port connect $net
  return $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set scan_enable [port_net $block scan_en]
set gate_master [$db findMaster AND2x2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit   [lindex $chain_bits $chain]
  set flops [dict get $members $chain]
  if {![llength $flops]} {
    error "scan_stitch: chain $chain has no flops"
  }

  set previous [port_net $block "scan_in\[$bit\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block [$flop findITerm QN] scan_q]
  }

  # scan_out is gated by scan_en so that it stays at 0 in functional modes.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$bit"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect [free_output_port $block "scan_out\[$bit\]"]
  $gate setLocation {*}[[lindex $flops end] getLocation]
  $gate setPlacementStatus PLACED

  puts $report "chain $chain scan_in\[$bit\] -> scan_out\[$bit\] length [llength $flops] roots [lindex $chain_roots $chain]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
  puts "scan_stitch: chain $chain (bit $bit) has [llength $flops] flops"
}
close $report
