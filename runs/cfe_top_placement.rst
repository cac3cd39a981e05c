=====================================
cfe_top: floorplan and placed timing
=====================================

The runs place the top against the placed partition's views (69.876 x 69.930
um, TRACKER_ENTRIES = 128, slow view for timing) at RTL commit 471bef5, which
registers the table read data beside each table pair and code_layer with the
code, and ties the burst fields at the top. Timing is at the slow corner with
ideal clocks, placement parasitics, 5% derates and the specification's
uncertainty.

First placement
===============

Run top-place-1 placed the top from RTL commit b529451 against a development
view of the partition of 63.4 um, with no timing repair. Setup at the slow
corner missed by 267.3 ps in high (TNS -28.7 ns) and 337.6 ps in low. The
worst top paths ran into the table staging register in cfe_regs, which read
the predictor SRAMs at the west end and the map SRAMs at the east end, about
550 um apart: shallow logic and long wire. code_layer into the scorer's layer
select missed by 75 ps. The low-mode figure also held false arcs from a view
written with scan_clk on the partition's clock ports. The table read data and
code_layer were registered in the RTL (commit 471bef5), and the partition
views are now written without scan_clk.

Floorplan
=========

The outline was derived again for the real partition (config.mk). The
partition row is 641.4 um wide at a pitch of 81.648 um (gaps of 11.772 um).
The six SRAM pairs need only 472.1 um, so the predictor and map pairs now
stand flush with the ends of the partition row and nothing reaches beyond it.
The first floorplan check on this outline failed on the keep-out item, since
rows stood 0.54 um from the macros::

  FAIL macro_halo ... cells within 2 um of a macro

The rows now keep 2 um from every macro (MACRO_ROWS_HALO_X and _Y), the
port buffer strip is 10 rows under an 8-row halo (4.86 um from the core edge
to the partitions, within the 2 to 5 um that the check allows), and the
clock switches and the cells that global placement leaves over a macro are
moved past that halo.

=============================  ==========================================
Quantity                       Value
=============================  ==========================================
Die                            677.808 x 213.840 um (3.17 : 1)
Core                           673.488 x 209.520 um (12,472 sites by 776
                               rows)
Partition row                  x 18.144 um, y 7.020 um, pitch 81.648 um
SRAM row                       y 127.440 um, all twelve R0 or MY
Logic band                     50.49 um between partitions and SRAMs
Free area (core less macros)   68,502 um2
=============================  ==========================================

Run top-place-2a: chain stitching
=================================

With SCAN_CHAIN_ROOTS set, the four top chains are stitched after global
placement (2,625, 2,624, 2,624 and 2,702 flops; 10,575 scan flops, 132
synchronizer and switch flops left plain). The port buffers that follow then
stopped the step::

  [ERROR EST-0104] inconsistent parasitics state
  Error: global_place.tcl, 78 EST-0104

The chains are new nets made in the database. A session that estimated
parasitics before the stitch, stitched, and ran buffer_ports reproduced the
error; estimating them again after the stitch let buffer_ports through (1,402
input and 1,571 output buffers in that trial). global_place_post.tcl now does
so.

Run top-place-2b: repair in the flow's own mode
===============================================

Setup repair after detailed placement (detail_place_post.tcl) first ran on
the flow's constraints, in which scan_en and test_mode are free::

  worst slack max -3139.4
  tns max -10775226.0
  [INFO RSZ-0094] Found 9831 endpoints with setup violations.

repair_design had buffered the scan_en net (10,575 SE pins and eight
partitions) as a chain of about 50 BUFx16f cells, about 2.9 ns long, and the
partition's view asks for its scan_en 711 ps before ch_clk. After 470
iterations repair stood at -1,166 ps on an SE pin, and the run was stopped.
Those paths exist only in the flow's own mode, because case analysis holds
scan_en at 0 in high and low and at 1 in shift. Repair now holds scan_en and
test_mode at 0, as the functional modes do.

Run top-place-2: repair in the functional state
===============================================

``make place-cfe_top`` from the views through detailed placement and repair.
In the resized placement of run 2b (read in modes high and low before
legalisation) the failing paths were the selector's descriptor valid, which
fans out to the order queue registers (u_selector/desc_valid to
order_cluster_q, 127 of 203 endpoints, -42.7 ps), and the scorer's token
select into code_operand. Repair resized 31 cells to a lower threshold and
replaced one buffer::

  worst slack max -47.4
  tns max -422.5
  [INFO RSZ-0094] Found 45 endpoints with setup violations.
  [INFO RSZ-0051] Resized 31 instances: 0 up, 0 up match, 0 down, 31 VT
  worst slack max -0.9
  tns max -0.9

The figures before and after are given below (after: ``make top-timing``).

====================================  ====================  ====================
Figure                                before repair         after repair
====================================  ====================  ====================
Cells after synthesis                 45,661 (6,223.9 um2)
Cells after placement (no taps)       --                    53,177 (7,770.8 um2)
Start and placed utilization          --                    10.7%, 11.3%
SLVT share                            --                    22.3%
Port buffers (strip, west edge)       --                    2,844, 108
Setup WNS / TNS, repair's own state   -47.4 / -422.5        -0.9 / -0.9 ps
core_clk WNS (high and low)           --                    -0.9 ps
mem_hi_clk WNS (high)                 --                    +0.8 ps
mem_lo_clk WNS / TNS (low)            --                    -29.2 / -37.8 ps
Run time, views to placed database    --                    605 s
====================================  ====================  ====================

The paths that remain are below their targets (-50 ps on core_clk and
mem_hi_clk, -100 ps on mem_lo_clk). code_operand[13] (-0.9 ps) is the
scorer's token select, a fanout of 27 spread along the code input registers,
which follow the code pins across the whole south edge, so the path is
mostly wire. The two mem_lo_clk endpoints are scan_in[15] and scan_in[13]
into partition 7's and 6's scan_in[1], about 600 um from their west-edge
pins. Outside shift the constraints give scan_in the code port's 500 ps on
core_clk, and in low mode mem_lo_clk's 60 ps of uncertainty leaves the
buffered wire 29 ps short; in high mode the same path has +0.8 ps.

The floorplan check (scripts/check_floorplan.tcl, CHECK_LEVEL = cfe_top)
passed every item on this database, the four chains among them. Planted
faults were caught for pin_side and chain. The pin_order fault (axi_arvalid
and axi_rlast of channel 0 swapped) passed, because at this level the check
compares only the order of the channel and slice groups. The orientation
fault could not be planted on a FIRM macro (ODB-0360), and the layer fault
plants M7, which is this level's own target.

``signoff run signoff/cfe_top.toml --early`` on the placed database, with the
partition's placed views (-D partition=build/fetch_channel/placed_views),
took 136 s::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          33 of 33 items passed
  SIGNOFF PARTIAL cfe_top (not signed off): 5 passed

Run top-place-3: RTL 6090b24
============================

The same flow on the clock switch without a reset (100 synchronizer flops
left plain, 10,584 scan flops) took 939 s, 427 s of it in global placement.
Repair took the functional state from -130.2 / -1,674.9 ps (47 endpoints,
worst a scan hop) to -19.7 / -30.5 ps. The floorplan check then failed on one
item::

  FAIL slvt_share 25.7% of 53108 cells (at most 25%)

Synthesis gives 15,505 SLVT cells of 45,717 (33.9%), and the share left
after placement moves with the run (22.3% in top-place-2). A trial of
``repair_timing -recover_power 100`` on this database took 116 s and brought
SLVT to 6,801 cells (12.8%) at the same WNS, but TNS fell to -2,755 ps, so
the step is not yet in the flow.

=============================  ==============  ==============
Figure                         top-place-2     top-place-3
=============================  ==============  ==============
Cells after synthesis          45,661          45,717
Cells after placement          53,177          53,108
SLVT share                     22.3%           25.7% (fails)
core_clk WNS (high and low)    -0.9 ps         -19.7 ps
mem_hi_clk WNS (high)          +0.8 ps         +10.2 ps
mem_lo_clk WNS (low)           -29.2 ps        -19.8 ps
TNS high / low                 -0.9 / -38.7    -30.5 / -62.1
=============================  ==============  ==============

The worst core_clk path of top-place-3 runs from scan_in[18] on the west
edge to the first flop of chain 2 (u_tile_buffer/u_pos_read/q[194], SI),
about 400 um away through four BUFx16f, against the 500 ps budget that scan
ports get outside shift. The next is a table read register (-3.7 ps).
signoff --early gave the same five passes on this database (138 s).

Not checked here: hold, the flow's own mode after repair (its scan_en paths
still miss by about 3 ns), low-mode repair (repair sees high only), and any
clock tree or routing figure.
