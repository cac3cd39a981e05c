# ============================================================================
# scan_swap.tcl : swap plain flops for scan flops
# ============================================================================

# scan_replace does not work on this kit, and dbInst swapMaster refuses a
# master with more pins, so each flop is rebuilt under its own name and module.
# Synchronizer flops (every flop inside a sync_2ff, reset synchronizers
# included) stay plain: a scanned first stage would feed a crossing. So do the
# channel clock switches' registers, which gate the clocks that scan shifts on.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# ----------------------------------------------------------------------------
# Sort the registers
# ----------------------------------------------------------------------------

# True when the instance lies in a module matching one of the patterns, at
# any depth (hierarchical synthesis uniquifies module names with a suffix)
proc inside_module {inst patterns} {
  set module [$inst getModule]
  while {$module ne "NULL"} {
    foreach pattern $patterns {
      if {[string match $pattern [$module getName]]} {
        return 1
      }
    }
    set parent_inst [$module getModInst]
    if {$parent_inst eq "NULL"} {
      return 0
    }
    set module [$parent_inst getParent]
  }
  return 0
}

set to_swap      {}
set synchronizer {}
set unscannable  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|DFFASR)} $master]} {
    continue
  }
  if {[inside_module $inst {sync_2ff* channel_clock_switch*}]} {
    lappend synchronizer $inst
  } elseif {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    lappend to_swap [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  } else {
    lappend unscannable "[$inst getName] $master"
  }
}

# Latches, falling-edge and asynchronous-reset flops have no scan twin here.
if {[llength $unscannable]} {
  error "scan_swap: registers with no scan twin:\n[join $unscannable \n]"
}

# ----------------------------------------------------------------------------
# Rebuild each flop as its scan twin
# ----------------------------------------------------------------------------

foreach entry $to_swap {
  lassign $entry inst master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_swap: master $master_name not loaded"
  }
  set name   [$inst getName]
  set module [$inst getModule]
  set nets   {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name 0 $module]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "scan flops        [llength $to_swap]"
puts $report "synchronizer flops [llength $synchronizer]"
foreach inst [lsort -dictionary [lmap inst $synchronizer {$inst getName}]] {
  puts $report "  kept plain  $inst"
}
close $report
puts "scan_swap: [llength $to_swap] flops swapped, [llength $synchronizer] synchronizer flops kept plain"
