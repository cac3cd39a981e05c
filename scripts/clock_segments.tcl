# ============================================================================
# clock_segments.tcl : clock net segments of a database, for a picture
# ============================================================================

# openroad -exit -no_init scripts/clock_segments.tcl, with SEGMENT_ODB and
# SEGMENT_OUT. Each line is "kind x0 y0 x1 y1" in um, from a clock net's
# driver to one of its loads: trunk, spine, gate (a regional gate's tree),
# tree (the rest) or macro (a die outline and macro boxes as kind box).
read_db $::env(SEGMENT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(SEGMENT_OUT) w]

proc centre {iterm} {
  upvar #0 dbu dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set die [$block getDieArea]
puts $out "die 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "box %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set name [[$driver getInst] getName]
  set master [[[$driver getInst] getMaster] getName]
  if {[regexp {^clkbuf_(core|scan)} $name]} {
    set kind trunk
  } elseif {[regexp {^clkbuf_mem_} $name]} {
    set kind spine
  } elseif {[string match ICG* $master]} {
    set kind gate
  } else {
    set kind tree
  }
  lassign [centre $driver] x0 y0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [centre $iterm] x1 y1
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind $x0 $y0 $x1 $y1]
    incr count
  }
}
close $out
puts "clock_segments: $count segments in $::env(SEGMENT_OUT)"
