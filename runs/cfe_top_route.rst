===================================
cfe_top: global route (run top-grt)
===================================

The runs start from the tree of run top-cts-c (75,134 cells, 7,420 hold
buffers) in build/cfe_top_be, with signal routing on M2 to M7.

Run top-grt-a
=============

The stock settings (30 rip-up rounds, no overflow allowed) were stopped after
19 rounds at about two minutes each. The report after round 15 still held about
2,500 overflowing cells, in the port buffer strip and along the partitions'
south edges.

Run top-grt-b
=============

With 10 rounds and overflow allowed, the router dropped the clock nets'
double-spacing rule from one or two nets after every 10 rounds and started
again, six times in 30 minutes, without reaching the strip. It was stopped.

Run top-grt-c
=============

The rule is dropped from all 165 clock nets that had it before routing
(global_route_pre.tcl). The first route then ended after its 10 rounds in
8 minutes, with the congestion below.

=========  ==========  ==========  ==========================
Layer      Usage       Overflow    Max H / Max V
=========  ==========  ==========  ==========================
M2         28.9%       15,562      10 / 0
M3         24.8%       3,858       1 / 8
M4         26.7%       5,465       6 / 1
M5         14.8%       824         1 / 5
M6         28.1%       791         4 / 0
M7         4.2%        225         0 / 5
Total      21.5%       26,725      22 / 19
=========  ==========  ==========  ==========================

The overflow is local. Of the overflow in the final report, 15,983 lies in
cells of no capacity over the partitions' lowest 20 um and 12,610 in the port
buffer strip, 2.7 um high under the partition row. None lies in the logic band
or the SRAM row. Most of the nets named are AXI read data (axi_rdata), which
run from the south pins through a strip buffer up to the partition's south
pins, and which hold repair after the tree lengthened with buffers in the
strip (the partitions' AXI inputs missed hold by 88 to 122 ps, section
"Run top-cts-c" of the clock tree record). A global route of the placed top
of run top-place-3, before any tree, had no overflow.

Cause and next step
===================

The strip leaves no room for the horizontal jogs between the south pins and
the partitions' pins once hold buffers join the port buffers there, and a
partition's obstructions reach M6, so no horizontal track passes over it. The
next pass must give the AXI hold delay a place outside the strip (or take it
inside the partition, whose input ports have the room), align the south pins
with the partition pins they feed so that these nets need no jog, and route
with that before any detailed routing. Detailed routing was not started on
this database.

Run top-grt-d
=============

From the tree of run top-cts-d (switch registers at the partitions' AXI
registers, 301 hold buffers in the port strip). The first global route ended
with no overflow on any layer in 2 minutes 11 seconds (usage 18.9%, M6 28.2%,
M2 24.2%). The stock repair on the routed guides then fixed slew on 96 nets,
ran setup repair for over 10 minutes (84 endpoints left at -412.7 ps, the worst
the scan_in[19] crossing of the clock tree record) and started hold repair on
4,843 endpoints at about a hundred buffers a minute. It was stopped there.

Run top-grt-e
=============

As top-grt-d with SKIP_INCREMENTAL_REPAIR = 1: global route, then only the
electrical repair of flow/common/global_route_post.tcl (178 buffers on 96
nets). No overflow on any layer; 80,276 nets, 1,477,945 um of wire; the stage
took 8 minutes 39 seconds. The slew report after it still lists 17 clock pins
over the 320 ps limit, all on clock nets, which the repair leaves alone: the
macro tap buffers' inputs of u_channel0, 7, 6 and 1's core_clk (415 to 703
ps), two SRAM taps (404 and 445 ps), two switches' scan mux inputs (402 and
646 ps) and nine registers of the scorer's active_code (323 to 365 ps). The
taps are fed across the logic band from the tree net chosen for its arrival,
and the global route's wire is longer than the placement estimate. Detailed
routing started from this database.
