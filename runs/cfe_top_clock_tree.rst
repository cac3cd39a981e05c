==================================
cfe_top: clock tree (runs top-cts)
==================================

All runs start from the top's placement in build/cfe_top_be, against the routed
partition's views (run fc-route-b). Arrivals are rising, late, at the slow corner
with the 5% derates and placement parasitics, read in mode high.

Run top-cts-a: stock tree
=========================

The stock tree with the SRAMs' clock pins taken off and hung on the nearest
register-tree leaf afterwards stopped in hold repair: 14,994 endpoints under the
margin, hold WNS -970 ps, and RSZ-0060 after 14,020 hold buffers. Three causes
were read from the tree:

- The root mux's output gate had followed its 2,300 loads to the die's centre,
  so core_clk and the mux's select lines crossed 300 um unbuffered and the mux
  output arrived 170 ps after the pin (scan_clk 433 ps).
- The tree builder puts every macro and every clock gate on one macro tree,
  balanced against the gates' subtrees. The partitions' core_clk pins came out
  at 508 to 636 ps, and the registers behind them 160 ps later still.
- The nearest ungated leaf of many SRAMs was 75 to 465 um away, so their
  clocks arrived at 750 to 1,150 ps, against 556 ps for the first register.

Run top-cts-b: mux fixed, macro taps
====================================

The root test muxes were fixed beside their pins in the floorplan (mux output
at 25 ps). All 28 macro clock pins were taken off for the build, and each
partition core_clk pin and SRAM got a buffer of its own, fed from the tree net
whose measured arrival came nearest its aim (four candidates tried each).

==========================  =================  ================
Pin                         Aim                Reached
==========================  =================  ================
Partition core_clk (8)      623.8 ps           614 to 647 ps
SRAM clk (12)               783.5 ps           765 to 816 ps
==========================  =================  ================

The aim is the mean register arrival, 783.5 ps, less the partition's internal
insertion (the mean of its view's shortest and longest clock paths, 159.7 ps).
Hold repair still stopped at RSZ-0060 (14,098 endpoints). The register
arrivals spread from 650 to 1,000 ps: of the 34 clock gates, several serve
registers that placement spread along 400 to 570 um of the logic band (the
scorer's code and active registers, the position pipeline, the table read
data), and the tree builder gave each a long subtree of its own, then delayed
the free registers to match (eight delay buffers in a row on one branch). The
tree builder's own settings (-branching_point_buffers_distance and
-distance_between_buffers at 150 and 250 um) changed nothing.

Run top-cts-c: clock gate clones
================================

Each clock gate is cloned before the build, one copy per 100 um of its
registers' spread (30 clones). The APB tree gets 36 delay stages at its root to
reach the core tree's mean, and each switch's test mux takes its scan input from
the core tree at the net that brings the channel clock pin level with the
partition's core_clk pin (within 33 ps on all eight).

==========================  =======================  =======================
Figure                      top-cts-b                top-cts-c
==========================  =======================  =======================
Register arrival, bulk      800 to 950 ps            650 to 750 ps
Mean register arrival       783.5 ps                 712.7 ps
Partition core_clk pins     614 to 647 ps            513 to 565 ps
Hold endpoints < 20 ps      14,098 (stopped)         15,648
Hold buffers                14,037 (RSZ-0060)        7,420
Hold WNS after repair       -                        -199 ps
==========================  =======================  =======================

Hold repair ended with 1,993 endpoints below zero at the fast corner in the
flow's mode, about half of them in the tile buffer. The worst are scan
inputs whose capture clock is in the tail of the arrivals (u_scorer/table_upper
at 910 ps against a launch at 712 ps), the switches' rate_ack registers
(-169 ps) and the partitions' axi_arready inputs (-88 to -122 ps). The core_clk
insertion (about 710 ps mean at the top's registers) is above the 600 ps
target, and the 100 ps skew target is not met by the tail.

Flat timing of top-cts-c
========================

scripts/flat_timing.sh was run on the tree (4_1_cts.odb written out as a
netlist, with placement parasitics estimated as in the flow, clock nets on
M5) and the routed partition's netlist and SPEF in all eight copies. It is the
first measurement over the hierarchy, and every mode fails:

=============  ==============================  ==============================
Mode, corner   Setup WNS (endpoints)           Hold WNS (endpoints)
=============  ==============================  ==============================
high, slow     -336.3 ps (514)                 -198.9 ps (1,921)
high, fast     -74.6 ps (3)                    -151.0 ps (2,673)
low, slow      -336.3 ps (99)                  -198.9 ps (1,921)
low, fast      -74.6 ps (4)                    -151.0 ps (2,674)
shift, slow    -332.1 ps (7)                   -138.2 ps (103)
shift, fast    +99.0 ps                        -157.3 ps (201)
=============  ==============================  ==============================

core_clk over the hierarchy: skew 298.0 ps and insertion 927.6 ps (latest
register), against 100 and 600 ps. Each channel clock spreads 24.0 ps inside
its partition; with the top's rate_ack register, which sits on the switch
output ahead of the partition's tree, the spread is 221 ps, and the latest
arrival 614 to 676 ps (target 700 ps).

Run top-cts-d: channel clock registers
======================================

Same tree as top-cts-c, with flow/cfe_top/channel_clocks.tcl added after the
macro taps (specification, section 9), at RTL 6090b24. The AXI ports' budgets
count from the mean arrival at the switches' 48 registers, which the spines
clocked at 385 ps (slow), while the partitions' AXI registers sit 198 ps (the
view's channel insertion) behind ch_clk pins at 417 to 479 ps. The script
levels the eight ch_clk pins to the latest (0 to 5 delay stages each, all
within 475 to 496 ps) and puts each switch's registers on delay stages of
their own (13 to 20 each, 450 stages in all), aimed at their partition's pin
arrival plus 198 ps plus a 40 ps offset; every group ended within 6 ps of
its aim. The stages of all chains grow together, one parasitic estimate a
round, so the script takes about two minutes.

=====================================  =====================  =====================
Figure (flow's mode)                   top-cts-c              top-cts-d
=====================================  =====================  =====================
Mean mem_hi_clk arrival, registers     385 ps                 about 720 ps
AXI input hold before repair (fast)    -146 ps                about 0 ps (trial)
Hold endpoints below 20 ps             15,648                 15,060
Hold buffers inserted                  7,420                  8,582
Endpoints below zero after repair      1,993                  953
Worst AXI input hold after repair      -122 ps                +13.8 ps
Hold buffers in the port strip         (most of 7,420)        301
Hold WNS after repair                  -199 ps                -197.6 ps
Setup WNS after repair (slow)          -341 ps                -369 ps
=====================================  =====================  =====================

Every AXI input now meets hold after repair, and the port strip holds 301 hold
buffers. The 953 endpoints still below zero at the fast corner in the flow's
mode are code_data inputs into the scorer (147 with their scan siblings),
APB write data into the bridge (42, up to -16 ps) and about 20 scan inputs
in the tail of the core tree (u_scorer/table_upper SI at -197.6 ps). The
setup WNS is scan_in[19] into an APB bridge register's scan input, which the
core-to-APB crossing bound (1 ns, counted from the port's reference arrival
of about 737 ps) cannot meet; its scan input is deselected in high and low.
The trial numbers come from the same script run in a separate session on
the tree of top-cts-c.

Runs top-tree-a to top-tree-g: designed distribution
=====================================================

The tree of top-cts-d was replaced by the distribution of the specification,
section 9 (flow/cfe_top/clock_tree.tcl, macro_clocks.tcl): a fixed trunk and
binary tree to eight leaves, regional clock gate copies beside the leaves,
regional trees by the tree builder, and macro, test and root taps chosen by
measured arrival. The trials ran the clock tree stage alone on a copy of the
top's placement (RTL 6090b24 for top-tree-a to top-tree-d, the scorer's input
register from top-tree-e on). Arrivals are rising, late, at SS with the 5%
derates on placement parasitics, before repair.

==========  ==========================================================  ===========  ===========  ================
Run         Change                                                      Leaf         Mean         Registers
==========  ==========================================================  ===========  ===========  ================
top-tree-a  LVT BUFx16f trunk, repeaters every 90 um                    450-461 ps   625 ps       555-671 ps (a)
top-tree-b  SLVT trunk, first buffer beside the root mux                377-386 ps   549 ps       473-665 ps
top-tree-c  Gates amid their registers, leaf tree over gates too        370-374 ps   595 ps       463-725 ps
top-tree-d  As b, SRAM-channel copies, SLVT regional buffers (trial)    377-389 ps   535 ps       465-646 ps
top-tree-e  Regions on the partition pitch, SRAM taps at channel foot   376-385 ps   548 ps       468-751 ps
top-tree-f  ICGx4 SLVT copies, gap band, roots fed by measured arrival  379-386 ps   526 ps       431-659 ps
top-tree-g  One gate copy per gap, at its head (CLOCK_GAP_COPIES = 1)   377-385 ps   521 ps       424-589 ps
==========  ==========================================================  ===========  ===========  ================

(a) Ungated registers only; the sampling of gated registers failed on bracketed
names in that trial.

Each 85 um trunk segment costs about 50 ps with LVT buffers and 43 ps with
SLVT, and the root mux's AO21x2 alone took 54 ps on its first segment, so the
trunk sets some 380 ps of the insertion. A gate and its tree are slower than the
ungated buffer and its tree. With the gates amid their registers (top-tree-c),
the tree builder did not balance the gates against the ungated registers, so
that layout was dropped. The registers of the scorer's code input, code and
active state stand in the partition gaps near the code pins, 25 to 95 um below
the trunk. A region's south part holds two half gaps 70 um apart, and their gate
copies' trees reached 570 to 660 ps (top-tree-f). One copy per gap brought the
latest register to 589 ps (top-tree-g), and the hold WNS after the stage's
repair from -119.7 ps (top-cts-f, the tree of top-tree-f) to -59.0 ps, with
11,882 hold buffers against 12,225. The run from top-tree-e's tree (top-cts-f) then
stopped in hold repair on the global routes (RSZ-0060 after 4,207 buffers,
hold WNS -123.8 ps at u_scorer/code_q[117] SI), so the routed run
top-route-b continues from top-tree-g's tree, and the stage keeps what repair
inserted (flow/cfe_top/global_route_post.tcl, at most 3% buffers). The macro taps came within 10 to 40 ps
of their aims for the SRAMs and 0 to 48 ps for the partitions in top-tree-f.

Run top-cts-e stopped in hold repair after the tree of top-tree-e: 13,806
endpoints under the 20 ps margin at the start, RSZ-0060 after 14,359 buffers,
hold WNS -120.8 ps at u_scorer/input_code[52] (a code input register in a gap).
The stage now keeps what repair inserted and goes on (flow/cfe_top/cts_post.tcl).
