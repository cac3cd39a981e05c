# ============================================================================
# legalize_limits.tcl : displacement limits for the stock legalisation calls
# ============================================================================

# The tree builder and the repairs put buffers on straight lines between
# their loads, so some land over a partition, up to 35 um from the nearest
# gap. The stock stages legalise with the default limits of 500 sites and
# 100 rows (27 um), which fails there (DPL-0036), so their calls get the
# placement stage's limits. The stages clear DETAIL_PLACEMENT_ARGS, hence a
# variable of the project's own.
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement $::env(LEGALIZE_DISPLACEMENT)
    }
    ::stock_detailed_placement {*}$args
  }
}
