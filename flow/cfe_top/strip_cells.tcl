# ============================================================================
# strip_cells.tcl : AXI and rate port cells back into the port strip
# ============================================================================

# Repair and tie cells added on an AXI net between its pin and its partition
# pin, or on a rate pin's own net, join the strip's group, so that the next
# legalisation moves them out of the partition gaps.
set block [ord::get_db_block]
set group [$block findGroup port_strip]
if {$group eq "NULL"} {
  utl::error FLW 944 "group port_strip missing"
}

proc strip_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(BUF|HB|TIE)} [$master getName]]
}

set joined 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(axi_|rate_)} $name]} {
    continue
  }
  set follow [string match axi_* $name]
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![strip_candidate $inst]} {
        continue
      }
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr joined
      }
      if {$follow} {
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
}
utl::info FLW 945 "$joined AXI and rate port cells joined the port strip."
