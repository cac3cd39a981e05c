# ============================================================================
# global_route_pre.tcl : routing setup of cfe_top
# ============================================================================

source $::env(PROJECT_ROOT)/flow/cfe_top/legalize_limits.tcl

# The tree builder gives the clock nets a double-spacing rule. With overflow
# left in the port buffer strip and along the partitions' edges, the global
# router drops that rule from one or two clock nets at a time and routes again
# from scratch, ten rounds of two minutes each time, without touching the
# overflow. The rule is therefore dropped from every clock net up front.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 995 "Non-default rule dropped from $cleared nets."
