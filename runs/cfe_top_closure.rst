==========================================
cfe_top: closure on the designed clock
==========================================

The routed top top-route-b is built from the placement of the scorer's input
register (RTL 13043e2) with the designed distribution of the specification,
section 9, on the tree of top-tree-g (runs/cfe_top_clock_tree.rst). Timing in
this record is the flow's mode at both corners with a 20 ps hold margin,
unless a run says otherwise.

Run top-cts-g: tree and repair
==============================

The stage's repair found 11,533 endpoints under the hold margin (WNS
-83.8 ps at u_scorer/code_q[149] SI) and inserted 11,882 hold buffers, which
left -59.0 ps at u_tile_buffer/u_pos_out/q[53] SI. Setup after its repair was
-343.3 ps at scan_out[15], a shift path from the tail of the core tree to the
port, which the functional modes do not time.

Run top-grt-g: global route and hold repair
===========================================

Global route ended with no overflow (18.9% usage, 1,456,872 um). Hold repair on
the guides' parasitics found 4,324 endpoints under the margin (WNS -70.4 ps,
TNS -9,146 ps) and stopped at its 3% bar after 2,514 buffers:

::

    [INFO RSZ-0046] Found 4324 endpoints with hold violations.
        final |       0 |    2514 |            0 |    +0.2% | -47.463 | -614.050 | u_tile_buffer/u_pos_out/q[53]$_DFF_P_/SI
    [WARNING FLW-0946] Hold repair on the global routes stopped: RSZ-0060
    [INFO FLW-0945] 243 AXI and rate port cells joined the port strip.

The electrical repair after it left 119 slew violations, most on scan_en's
branches into the scorer's gap registers (up to 409.8 ps at the gap gate
copies' SE pins against 320 ps).

The run before it, top-grt-f on the tree of top-tree-f, stopped the stage at
RSZ-0060 after 4,207 buffers with hold WNS -123.8 ps at u_scorer/code_q[117]
SI, a code register in a partition gap, and wrote no database. That gave the
one gate copy per gap of top-tree-g and the stage's 3% bar.

Run top-route-b: detailed route and GDS
=======================================

Detailed routing met 16,717 violations after its first pass and none after the
last, in 50 minutes at 10 threads (26 GB). The routed top holds 70,942 cells
(9,772.3 um2), 18.6% of them SLVT, against 74,178 in top-route-a.

Flat timing over the hierarchy (`make flat-timing`) on this layout:

==========================  ======================  ======================
Figure (slow unless noted)  top-route-a             top-route-b
==========================  ======================  ======================
Setup WNS, high             -230.9 ps               -202.4 ps (102)
Hold WNS, high, fast        not recorded            -101.5 ps (986)
Hold WNS, shift, fast       -140.8 ps               -60.4 ps (739)
core_clk insertion          859.6 ps                577.6 ps
core_clk skew               263.6 ps                124.9 ps
Channel clocks, latest      685.8 to 741.3 ps       632.0 to 668.4 ps
Channel clocks, skew        24.5 to 41.3 ps         24.0 to 26.6 ps
==========================  ======================  ======================

Run top-signoff-d: sign-off of top-route-b
==========================================

`signoff run signoff/cfe_top.toml -j 8 --only` every check but drc, the
function checks (bench, coverage, mutants, gatesim, rtl), rebuilt, frozen,
faults and record, to fit the session: 18 passed, failed ir (only its stale
pending row for VSS), electrical and goals (the bench figures, which were not
run), open slack and clocks.

::

    fail setup/high/SS: -0.20243 ns (at least 0), u_scorer/token_valid[3]$_SDFF_PN0_/QN to u_scorer/code_operand[32]$_DFF_P_/D; 103 of 26413 endpoints miss
    fail hold/high/FF: -0.033076 ns (at least 0), scan_in[1] to u_channel0/scan_in[1]; 51 of 26358 endpoints miss
    fail hold/shift/SS: -0.10209 ns (at least 0), scan_in[19] to u_apb_bridge/req_wdata[30]$_DFFE_PP_/SI; 550 of 26360 endpoints miss
    fail port_skew/high/SS/core_clk: 0.057537 ns (at most 0.05), u_scorer/input_layer[2]$_DFF_P_/CLK at 0.4227, mean 0.4803; 43 of 1548 port registers over
    fail slew/high/TT: 63.388 ps (at most 60), u_scorer/row_q[236]$_SDFF_PN0_/CLK; 3 of 10946 pins over
    drop/VDD pass 0.95871 % (at most 2); drop/VSS pass 0.91686 % (at most 2)

===================================  ======================  ======================
Figure                               top-signoff-a/b         top-signoff-d
===================================  ======================  ======================
Setup WNS, high, SS / TT / FF        -243.1 / -99.0 / -15.0  -202.4 / -24.5 / +33.4
Setup endpoints missing, high, SS    145                     103
Hold WNS, high, FF                   -123.2 ps (1,670)       -33.1 ps (51)
Hold WNS, shift, FF                  -140.8 ps (2,346)       -70.0 ps (968)
Port registers from the mean, SS     102.6 ps (306)          57.5 ps (43)
Clock pin slew, TT                   252.3 ps (215 pins)     63.4 ps (3 pins)
Electrical slew pins, SS             117 (clock taps)        104 (scan nets)
scan_clk port buffer                 missing                 present
IR drop, VSS                         2.018%                  0.92%
Power                                204.48 mW               205.4 mW
===================================  ======================  ======================

The scan_clk port buffer and the IR drop are cured, so their pending rows are
removed. The APB scan tap landed the APB bridge's registers at 634.9 ps against
a core mean of 520.8 ps (the flow's FLW-0989 line), since no net of region 0
within reach of the APB mux lies earlier; that is the shift hold class. DRC was
not run on this layout.

Run full-a: make signoff on a clean clone
=========================================

`make signoff JOBS=8` ran on a fresh clone of commit 685cba4 in a build folder
of its own, on a new machine with no earlier build. The partition and the top
were rebuilt from synthesis. Each step's time is given below.

==========================  =========  ===============================================
Step                        Time       Result
==========================  =========  ===============================================
fetch_channel to GDS        1,919 s    run fc-route-c
fetch_channel views         63 s       one session a corner
fetch_channel sign-off      339 s      SIGNOFF PASS, 27 passed, record within limits
cfe_top to GDS              6,766 s    run top-route-c
cfe_top hand-off views      590 s      nine Liberty models, LEF, SDC, pin order
cfe_top sign-off            3,257 s    run top-signoff-e, SIGNOFF FAIL (record)
==========================  =========  ===============================================

Both levels came out identical to the runs that they repeat. The partition's
sign-off figures equal those of fc-route-b in runs/signoff.csv. The top's
detailed route met 16,717 violations after its first pass, as top-route-b did,
and every timing figure of top-signoff-e equals top-signoff-d's to the
picosecond (setup -202.4 ps at SS, hold -33.1 ps at FF and -102.1 ps in shift,
port skew 57.5 ps, clock slew 63.4 ps). top-signoff-e is the first full run on
this layout. Its drc check passed (0 violations beyond the stock classes,
137,588 stock markers), as did LVS, IR drop (0.96%), routing, gatesim,
equivalence, crossings, coverage (100% lines and branches) and mutants (86.7%).
It failed only record, since runs/signoff.csv still held the figures of
top-route-a, and left slack, clocks and electrical open on their pending rows.

::

    PASS  drc          3 of 3 items passed, 3257 s
    FAIL  record       15 of 20 items passed, 0 s
            fail setup_slack_ns: -0.20243, recorded as -0.24309 (within 0.02)
    SIGNOFF FAIL cfe_top (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The bench reported code_to_ar_ns as 24.96 ns, against 23.83 ns in the record
of top-route-a. The figure is the worst probe of the latency run over both
rates. Its log gives 20.630 ns for every probe at the high rate (bound 23 ns,
specification section 6.2) and up to 24.252 ns on channels 0 and 7 at the low
rate, where the bound of 17 core and 6 channel cycles is 29 ns. The bench checks
each probe against its own rate's bound, and the run passed, so the 24.96 ns
probe was a low-rate one and the latency bound is met.

Run top-cts-h: APB scan tap on the trunk, scan_in held outside shift
====================================================================

Three changes were judged at the tree, on the placement of the same netlist.

The APB mux's scan input was offered only region 0's tree nets, all of which
land the APB registers late. With the trunk's nets on region 0's path offered as
well, the tap moved from region 0's ungated tree to the trunk net one level
above the leaf:

::

    top-cts-g  [INFO FLW-0989] APB scan input from clknet_0_clknet_core_ungated0: APB registers at 634.9 ps, core 520.8 ps.
    top-cts-h  [INFO FLW-0989] APB scan input from clknet_core_cww: APB registers at 527.7 ps, core 520.8 ps.

In the functional modes scan_in reaches only scan inputs that scan_en
deselects. Timed as a 450 ps input, its wires from the west edge to the far
partitions and to the tile buffer's first chain flop missed setup by up to
128 ps. The functional modes now hold scan_in at 0 by case analysis, which the
integration notes state as a rule for the test controller. The resets and
rate_lo, which are bounded by a 1 ns set_max_delay that ignores clock latency,
had their input delay counted from a register's arrival. The bound then lost
that arrival, some 800 ps for mem_rst_n, and the reset wires to the east
partitions missed by up to 118 ps. They now launch at the clock's source edge.
`signoff run --early` on the tree passed sdc, constrained and exceptions with
these constraints.

Setup in mode high at SS on this tree (placement parasitics, clock wires as M5):

================================  ==================  ==================
Figure                            constraints before  constraints after
================================  ==================  ==================
Setup WNS                         -128.4 ps           -4.3 ps
Setup TNS                         -675.3 ps           -21.7 ps
Worst endpoint                    u_channel7/scan_in  u_channel7/axi_rvalid
================================  ==================  ==================

Trial top-place-op-a: operand registers in a region
===================================================

The routed scorer path of top-route-b and top-route-c runs from token_valid[3]
through the operand multiplexer of code_operand[32], whose three stages stand
up to 150 um apart. The active code register followed the code input register
along the whole south edge (x from 92 to 665 um), and each multiplexer stage was
placed near one of its far inputs. A region of 40 x 12 um beside the multipliers
for the 320 active code and operand registers was tried at placement. Global
placement found no free area for it and the timing-driven repair inside it
stopped:

::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    [CRITICAL RSZ-2008] buffering pin wire5353/Y: wire step options empty

The trial wrote no placement, and the region was not kept. The path's cause
stands, and the next attempt is to give the region rows of its own.

Check model-a: hand-off timing models against flat timing
=========================================================

`make model-compare MODEL_COMPARE_BUILD=...` compared the nine hand-off models
that full-a wrote from top-route-c with flat timing of the same routed
hierarchy, in every mode at the slow and fast corners. Both sessions get the
same port constraints (the mode's SDC without its derates, which the models
already carry), and the difference of each port's worst setup and hold slack,
model minus flat, is the model's error (positive means the model is
optimistic). A group fails beyond 10 ps. Every group with arcs failed except
apb_in at the fast corner. The largest differences in mode high are given
below (low is within 2 ps of high).

==============  ================  ================  ================  ================
Port group      Setup, slow       Hold, slow        Setup, fast       Hold, fast
==============  ================  ================  ================  ================
axi_in          +35.4 ps          +75.3 ps          +29.2 ps          +37.3 ps
axi_out         +34.3 ps          +98.4 ps          +21.7 ps          +65.8 ps
code_in         +31.8 ps          +43.5 ps          +21.4 ps          +27.1 ps
engine_out      +28.9 ps          +86.1 ps          +21.2 ps          +54.4 ps
tile_data       +27.8 ps          +82.6 ps          +20.8 ps          +55.2 ps
pos_data        +32.5 ps          +85.4 ps          +25.1 ps          +56.4 ps
apb_in          +16.4 ps          +13.8 ps          +9.9 ps           +7.8 ps
apb_out         -13.1 ps          +54.6 ps          -4.5 ps           +28.6 ps
async_in        +616.0 ps         none              +428.2 ps         none
==============  ================  ================  ================  ================

The models are optimistic by 20 to 35 ps in setup and 30 to 100 ps in hold in
the functional modes. In shift the scan_in group reaches 71.1 ps in setup and
axi_out 105.3 ps in hold.
The same comparison on the partition's views, traced arc by arc, found their
input arcs equal to flat timing without the derates (371.08 against 371.11 ps
at one AXI input), their hold arcs taken from the early capture clock, and one
late table on each output serving hold as well. The top's models are written
by the same script, so the differences above are taken to have those causes.
The asynchronous inputs fail by the capture clock's latency, since a model
cannot express a bound that ignores clock latency. Until write_views.tcl writes
views that agree within 10 ps, the models are for chip floorplanning and early
timing only, and chip-level sign-off uses the netlist and parasitics (Firozabad-CFE
integration notes, section 8). Both planted faults of `make
model-compare-fault` were caught, each on the missing arc in its own group:

::

    model-compare-fault code_ready: caught on engine_out
    model-compare-fault code_valid/setup_rising: caught on code_in

Runs top-grt-h, top-route-d and top-signoff-f: the routed top with these changes
=================================================================================

The back end ran from synthesis on the constraints of top-cts-h, with the
APB scan tap on the trunk and the last electrical repair aiming 20% below the
slew limit and 10% below the capacitance limit. Global route ended without
overflow (18.9% usage). Its hold repair found 4,142 endpoints under the margin
and stopped at its 3% bar after 2,514 buffers, as in top-grt-g, still at
u_tile_buffer/u_pos_out/q[53] SI (-47.4 ps in the flow's mode). The electrical
repair with its margins found 312 slew and 3 capacitance violations and
inserted 573 buffers (119, 2 and 223 in top-grt-g). Detailed routing met
17,040 violations after its first pass and none after the eighth, in 58
minutes at 8 threads (25.4 GB). A first attempt of the detailed route was
ended by the kernel's out-of-memory killer while the sign-off of full-a ran
beside it, and the stage was run again.

top-signoff-f is `signoff run signoff/cfe_top.toml --record` on this layout
with every check but coverage, mutants, gatesim and rtl, whose inputs (RTL and
synthesized netlist) are those of top-signoff-e, where they passed. drc passed
(0 beyond the stock classes, 138,134 stock markers), as did LVS, routing and IR
drop. levels failed, because the partition's own sign-off had run only in the
clean clone's build folder, and power read 135.9 mW without gatesim's activity.
After `signoff run signoff/fetch_channel.toml` in this build folder (SIGNOFF
PASS, 28 checks), a second pass with `--record --only
levels,crossings,gatesim,power,ir,record` passed all five: gatesim 24 of 24,
power 205.4 mW, IR drop VDD 0.90% and VSS 0.91%, and levels. The figures
against the layout of top-route-c are given below.

=====================================  ======================  ======================
Figure                                 top-signoff-e           top-signoff-f
=====================================  ======================  ======================
Setup WNS, high, SS                    -202.4 ps (103)         -179.2 ps (80)
Setup WNS, high, TT / FF               -24.5 / +33.4 ps        met / met
Hold WNS, high, FF                     -33.1 ps (51)           -28.2 ps (39)
Hold WNS, shift, SS                    -102.1 ps (550)         -67.7 ps (505)
Hold WNS, shift, FF                    -70.0 ps (968)          -67.3 ps (926)
Port registers from the mean, SS       57.5 ps (43)            56.9 ps (28)
Clock pin slew, TT                     63.4 ps (3 pins)        62.5 ps (3 pins)
Electrical slew pins, SS               104                     20
Capacitance pins                       1                       0
=====================================  ======================  ======================

The scan_in and reset classes left setup, and the worst setup path is again the
scorer's operand multiplexer (token_valid[3] to code_operand[34]). The shift
hold into the APB bridge is gone. Shift hold is now led by the AXI inputs
(axi_rdata[8] to u_channel0), which were the fast corner's class before too.
The capacitance pin is repaired. The slew pins left are the scan enables of the
scorer's input gate copies in gaps 7 and 8 (453 ps at SS), which the repair
with its margin left over the limit; why it skips them is not yet read. The crossings check failed once on the entry for
scan_in into the partitions, which the case analysis had made stale, and the
entry was removed.

::

    fail setup/high/SS: -0.17922 ns (at least 0), u_scorer/token_valid[3]$_SDFF_PN0_/QN to u_scorer/code_operand[34]$_DFF_P_/D; 80 of 26393 endpoints miss
    fail hold/high/FF: -0.028165 ns (at least 0), u_tile_buffer/u_pos_out/q[48]$_DFF_P_/QN to u_tile_buffer/u_pos_out/q[53]$_DFF_P_/SI; 39 of 26338 endpoints miss
    fail hold/shift/SS: -0.067694 ns (at least 0), axi_rdata[8] to u_channel0/axi_rdata[8]; 505 of 26360 endpoints miss
    fail slew/high/SS: 20 pins over; worst u_scorer/u_input_gate/u_icg_region7_gap8/SE 0.453 ns (at most 0.32)

Over the hierarchy (`make flat-timing` on this layout), core_clk skew is 121.3 ps
(124.9 before) with insertion 573.0 ps, and the channel clocks arrive at 638.8
to 668.6 ps with 24.0 to 26.7 ps of skew. Flat setup is -179.2 ps (high, slow).
Flat hold first read -103.7 ps (high, fast) at u_channel2's walker, on FIFO data
written on core_clk and read on the channel clock. The partition's own
constraints bound those crossings by the faster period without a hold check,
and the top's constraints never meet them, so the flat timing script now
repeats the partition's exceptions. Flat hold is then -28.2 ps (high, fast, 990
endpoints), led by the top's gap-copy scan inputs and, at -25.1 ps, the AXI
inputs into u_channel3's read path, which the top's sign-off on the partition's
views does not see (check model-a). In shift it is -48.1 ps (slow) and -53.1 ps
(fast). The floorplan check passes every item, the switching test on this
netlist passes (2,840 switches, shortest pulse 0.500 ns), and scan shift
passes through all 20 chains.

The same comparison on the views of top-route-d (check model-b, written by
`make handoff-cfe_top` from that layout) gave the same picture within 2 ps a
group: up to 35.2 ps in setup in the functional modes, 71.4 ps in shift
(scan_in) and 105.4 ps in hold (shift, axi_out). After the change to the flat
timing script, `make flat-timing-fault` still caught all five planted faults.

Runs top-cts-i and top-cts-j: regional roots balanced
=====================================================

Both runs build the tree of RTL 4714644, in which the scorer's code operand is
a 256-bit shift register with one registered pair of load selects. The macro
clock script now measures the mean arrival of the regional roots' sinks after
the roots are placed (FLW-0998) and gives each root more than 30 ps from that
mean up to two balance buffers (BUFx4f), re-picking the late roots after each
round (FLW-0908, FLW-0909). Arrivals below are read at the slow corner on the
placement parasitics with the high mode's constraints.

top-cts-i estimated each buffer at 35 ps against a 20 ps bar; the buffers added
45 to 60 ps and overshot. The roots' means rose from 620.7-767.1 ps to
644.5-793.3 ps, and the sinks' mean from 525.1 to 542.8 ps. The run was stopped.

top-cts-j balanced with a 50 ps delay estimate. FLW-0908 found 44 roots out of
the window and then 13; FLW-0909 left 1 early and 15 late (beyond 30 ps), and
the mean after balance was 529.1 ps. The roots' means spread over 642.2 to
778.9 ps (10th to 90th percentile 664 to 740 ps, against 656 to 733 ps in
top-route-d). The latest roots are the large trees of 256 sinks (the table
write registers, the APB staging registers and region 2 of the table read),
fed from one trunk net. The flow's repair after the tree left setup at
-292.5 ps (scan_out[15], a shift path; -343.3 ps in top-route-d's tree) and
hold at -57.2 ps. The gap gates' scan enables were buffered at the gaps' heads
(34 buffers, FLW-0910).

Run top-grt-i: global route of the single-select operand register
=================================================================

Global route took 55 minutes. Hold repair on the guides' parasitics stopped at
-19.3 ps (u_scorer/operand_q[53] SI; -47.4 ps in top-grt-h) with its TNS
constant at -196.6 ps while buffers rose to the cap (RSZ-0060), and 590 AXI and
rate port cells joined the port strip (88 before). One slew pin was left, the
enable of the scorer's region 1 gap gate (364.8 ps at SS); the gap gates' scan
enables were met.

Setup on the guides' parasitics (high mode, slow corner) was -358.2 ps, TNS
-9.88 ns, led by the operand register: operand_active to operand_q[151] D, with
about 1 ns of the single select pair's distribution over the 256 bits, and the
whole operand_q class at -175 to -358 ps. The AXI inputs missed setup by
22.8 ps (u_channel4/axi_rvalid). This decided the next RTL change: each 8-bit
slice of the operand register holds its own copy of the selects (module
operand_slice, specification section 6.2). The bench passes with unchanged
figures (tile rate 99.25%, score cycles per cluster 4, code-to-AR 24.96 ns).
A per-instance module was needed because synthesis merged the duplicate
select registers of one module even when they were marked to be kept.

Its detailed route (top-route-e) was under way when the machine that ran it
stopped, and it left no database; top-route-d stays the last routed top of
the single-select register's predecessor.

Run top-route-f: the sliced operand register, routed
====================================================

This run rebuilt both levels on a new machine from commit 6c2dc60 (the operand
register in 32 slices with their own selects) with `make route-fetch_channel`,
`make views-fetch_channel` and `make route-cfe_top`, at 8 threads. The
partition (run fc-route-d) repeated fc-route-b's figures, and its sign-off gave
SIGNOFF PASS (28 checks) with setup +13.6 ps and hold +8.4 ps.

Synthesis kept 32 copies of operand_slice, each with its own select registers.
The tree (flow mode, placement parasitics) left setup at -301.7 ps on the shift
path to scan_out[15] and repaired hold at 12,196 endpoints (12,646 buffers,
-50.1 ps left at u_scorer/input_code[39]). After the root balance the mean
arrival of core_clk was 528.1 ps (FLW-0998; 0 roots more than 30 ps early,
21 late). Global route (45 minutes) ended with no overflow; hold repair on its
parasitics stopped at -14.0 ps (u_tile_buffer/u_pos_pipe2/q[56] SI) at the
buffer cap, no AXI or rate port cell had to join the port strip, and the
electrical repair inserted 561 buffers on 318 nets. Detailed routing ended
with 0 violations in 47 minutes (25.7 GB).

Run top-signoff-g is `signoff run signoff/cfe_top.toml --record` on this
layout, every check included. Lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
IR, DRC, LVS, corners, parasitics, constraints, exceptions, levels and goals
passed. Its verdict was SIGNOFF FAIL only because the clocks check found
nothing under the pending rows for port skew and clock slew, which are met
now; the rows were removed, and `signoff run signoff/cfe_top.toml --only
clocks,rebuilt` on the same layout then passed clocks (27 of 27 items) and
rebuilt (14 of 14, the committed views in views/cfe_top against the built
ones). Setup, hold and electrical stay open.

=====================================  ======================  ======================
Figure                                 top-signoff-f           top-signoff-g
=====================================  ======================  ======================
Setup WNS, high and low, SS            -179.2 ps (80)          -6.2 ps (4)
Setup WNS, high, TT / FF               met / met               +148.5 / +221.4 ps
Hold WNS, high and low, FF             -28.2 ps (39)           -14.1 ps (17)
Hold WNS, shift, SS / TT / FF          -67.7 / - / -67.3 ps    -66.8 / -61.0 / -63.9 ps
Port registers from the mean, SS       56.9 ps (28)            36.2 ps (0)
Clock pin slew, TT                     62.5 ps (3 pins)        46.8 ps (0)
Electrical slew pins, SS               20                      13
IR drop VDD / VSS                      0.90% / 0.91%           0.97% / 0.96%
Power, workload, TT                    205.4 mW                206.1 mW
Synthesized cells                      46,108                  47,797
DRC                                    0 (138,134 stock)       0 (138,346 stock)
=====================================  ======================  ======================

::

    fail setup/high/SS: -0.006211 ns (at least 0), u_tile_buffer/table_upper$_DFF_P_/QN to u_tile_buffer/u_table_read/q[170]$_DFF_P_/D; 4 of 26932 endpoints miss, by 0.01216 ns in all
    fail hold/high/FF: -0.014124 ns (at least 0), u_tile_buffer/gen_pair[1].u_write/u_data/q[191]$_DFF_P_/QN to u_tile_buffer/gen_pair[1].u_write/write_addr[3]$_DFFE_PP_/SI; 17 of 26877 endpoints miss
    fail hold/shift/SS: -0.066798 ns (at least 0), axi_rdata[106] to u_channel0/axi_rdata[106]; 485 of 26899 endpoints miss
    fail slew/high/SS: 13 pins over; worst u_apb_bridge/_546_/A1 0.3871 ns (at most 0.32), u_tile_buffer/gen_row[0].u_out/q[131]$_DFF_P_/SI 0.3505 ns (at most 0.32)

The scorer's operand class is gone: the sliced register's selects each drive
8 bits, and the worst setup path is now the table read register's upper-half
select (table_upper) at -6.2 ps with the selector's order counters behind it.
Shift hold is the AXI inputs' class, unchanged in cause.

Over the hierarchy (`make flat-timing` on this layout, run flat-f), core_clk
skew is 104.1 ps (121.3 before) with insertion 574.8 ps, and the channel clocks
arrive at 631.3 to 663.7 ps with 24.0 to 26.6 ps of skew. Flat setup is
-6.2 ps (high and low, slow, 4 endpoints). Flat hold is -25.8 ps (high, fast,
969 endpoints), led by the partitions' packer outputs into the tile buffer's
write data registers: u_channel5's wr_data[255] launches at 299.7 ps and the
capturing register's clock arrives at 401.2 ps, a path that the top's sign-off
times on the partition's view. In shift it is -49.6 ps (slow) and -36.6 ps
(fast), on the AXI inputs into the partitions' read path.

The floorplan check passes every item at both levels (the port strip holds no
AXI or rate cell off the strip and none in the gaps), and its planted gap,
pin_order and orientation faults were caught. Scan shift passes through all 20
chains of this netlist (46,120 flops, 3,876 shift cycles) and its planted cut
and swap faults were caught at the partition. The switching test on this
netlist passes (2,840 switches, shortest ch_clk pulse 0.500 ns high and low)
and its planted cut_peer fault was caught.

The hand-off views of this layout (`make handoff-cfe_top`, committed by `make
views-commit` into views/cfe_top) compared against flat timing (check model-c)
fail as model-b did, by up to 35.9 ps in setup and 99.4 ps in hold in the
functional modes, and in a new group, the asynchronous inputs: mem_rst_n reads
+373.9 ps of setup slack flat into the partitions' reset synchronizers and
1,002.2 ps in the model (628.3 ps apart). Its cause is not yet read.

Runs top-eco-d and top-eco-e: repair round with the scan taps moved
===================================================================

`make eco-cfe_top` on the routed top of top-route-f, 8 threads, now in two
sessions. The first times the top in mode high on its own extraction (with
sign-off's via resistances) at the slow and fast corners; its figures before
the round matched top-signoff-g exactly (setup -6.2 ps, hold -14.1 ps, the
same 13 slew pins). It then moved each channel switch's scan clock input up
the core trunk, by a table derived from top-signoff-g's shift-mode hold and
output hold per channel (window at the fast corner for a channel clock pin 30
to 115 ps earlier), and ran the electrical, setup and hold repairs. The
second session times mode shift and repairs its hold, with the AXI handshake
inputs (axi_rvalid, axi_arready: 1.4 to 17 ps of setup in high) kept out. The
flow's own detailed route then routes the whole top from the kept guides.

Run top-eco-d read the global route stage's guide file back in. That file is
written before the stage's own hold repair, so some 3,000 nets had no guide
and the detailed route refused to start (`Global routing failed`); the
database's own guides are now used. Its second attempt was stopped in the
detailed route when the shift session was added.

Run top-eco-e: session one put 29 buffers on 36 nets (slew), swapped 2 cells
(setup, +1.2 ps in its view) and put in 46 hold buffers (+5.0 ps); session
two put in 49 hold buffers in shift (-18.5 to +6.5 ps in its view). The
detailed route ended with no violation in 61 minutes (25.9 GB). Sign-off of
slack and electrical on it (`--only slack,clocks,electrical`):

=====================================  ======================  ======================
Figure                                 top-signoff-g           top-eco-e
=====================================  ======================  ======================
Setup WNS, high and low, SS            -6.2 ps (4)             -181.7 ps (14)
Hold WNS, high and low, TT             +1.4 ps                 -9.1 ps (3)
Hold WNS, high and low, FF             -14.1 ps (17)           -17.4 ps (45)
Hold WNS, shift, SS / TT / FF          -66.8 / -61.0 / -63.9   -45.7 / -47.9 / -53.1
Hold endpoints missed, shift, FF       891                     279
Slew pins over the limit, SS           13                      33
Capacitance pins over the limit        0                       9
=====================================  ======================  ======================

::

    fail setup/high/SS: -0.18171 ns (at least 0), u_tile_buffer/table_upper$_DFF_P_/QN to u_tile_buffer/u_table_read/q[170]$_DFF_P_/D; 14 of 26932 endpoints miss
    fail capacitance/high/SS: 9 pins over; worst wire37683/Y 35.53 fF (at most 23.04)

The round was worse and is not adopted. Causes, read from the paths:

- The sessions read the kit's libraries without the flow's dont-use list, so
  the electrical repair took HB1xp67 delay cells as wire repeaters. One of
  them (u_tile_buffer/u_table_read/wire37663) sits on the table_upper path,
  with 235 ps of delay and 394 ps of slew once routed.
- Nets that the repairs created had no parasitics in the session (EST-0027,
  wire load models), so the session read that path at +1.2 ps.
- The moved scan taps put 27 fF of new branches on clknet_core_cw_r1 (13 to
  40 fF) and 22 fF on clknet_core_ce_r1. The trunk slowed unevenly, which
  gave the new hold misses in high (u_scorer/context_threshold into the
  selector). Switch 0 has no trunk net at the aimed arrival within reach, and
  channel 0's AXI inputs still miss shift hold by 53.1 ps at FF.

The round is run again without the tap moves (run top-eco-f), with the
flow's dont-use list and with placement estimates under the extraction, so
that the nets that the repairs change are estimated again. The shift hold of
the handshake inputs needs the taps to be chosen at the tree stage, with the
tree builder balancing the trunk afterwards.

Runs top-eco-f and top-eco-g: the round without the tap moves
==============================================================

Run top-eco-f added the flow's dont-use list and placement estimates under
the extraction. Its first session reached setup +0.8 ps and hold +5.2 ps in
mode high (31 buffers on 36 nets for slew, 5 cells swapped and 1 buffer for
setup, 19 hold buffers). Without the tap moves, the shift session met 810
hold endpoints (-54.5 ps) and put 2,036 hold buffers on the AXI inputs,
which would crowd the port strip, so the run was stopped and the shift
session left out of the round. Its global route also routed none of the
changed nets: opened after the repairs, the incremental round did not see
them (`rerouting 0 nets`).

Run top-eco-g opened the incremental round before the repairs again. With
placement estimates set, the resizer then estimated the nets on the setup
paths from their global routes and stopped:

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Routing the changed nets after each repair did not help, so the round now
removes every signal wire after its edits and routes the top again globally
with the flow's settings (`pin_access`, then `global_route` with
GLOBAL_ROUTE_ARGS), ahead of the flow's own detailed route.

Run flat-g: flat timing with the boundary nets stitched
=======================================================

The flat timing read the top's SPEF and each partition's with `-path`.
OpenSTA keeps one parasitic network for a net and the nets joined to it
through partition pins, so every one of the 3,595 top nets that reach a
partition pin kept only the segment read last. On the net from
u_channel5/wr_data[255] the flat reading saw 0.41 fF on output393/Y and no
wire (hold -25.8 ps), while the two extractions hold 14.50 fF (top) and
0.68 fF (partition). `make flat-timing` now stitches both extractions into one
SPEF (scripts/stitch_spef.py, the partition's nodes renamed under each
copy) and stops on any read_spef warning. The same net then carries
15.17 fF of wire, and its hold is +22.3 ps, against +33.2 ps on the
partition's view. A new planted fault (boundary) drops that net's top
segment and fails the parasitics item; the spef fault still fails it.

The model comparison read its flat side the same way and now uses the same
stitched file; its figures of model-c are therefore to be measured again.

=====================================  ======================  ======================
Figure (top-route-f)                   flat-f                  flat-g
=====================================  ======================  ======================
Setup WNS, high, slow                  -6.2 ps (4)             -17.5 ps (51)
Setup WNS, low, slow                   -6.2 ps (4)             -6.2 ps (4)
Hold WNS, high, fast                   -25.8 ps (969)          -14.1 ps (184)
Hold WNS, shift, slow / fast           -49.6 / -36.6 ps        -51.7 / -52.1 ps (721)
core_clk skew / insertion, slow        104.1 / 574.8 ps        109.1 / 579.9 ps
Channel clocks, latest, slow           631.3 to 663.7 ps       674.5 to 707.0 ps
Channel clock skew, slow               24.0 to 26.6 ps         32.1 to 32.2 ps
=====================================  ======================  ======================

The new flat setup miss is axi_rvalid into each partition's descriptor FIFO
read pointer (u_channel0/u_desc_fifo/rd_gray[0]): the port budget counts from
the channel clock's mean arrival (675.8 ps) and that register's clock arrives
at 565.1 ps. Channel 3's clock arrives at 707.0 ps in low, 7 ps over the
target, now that the wire on its partition pin counts.

Run top-eco-h: the round with a fresh global route
==================================================

`make eco-cfe_top`, 8 threads, on top-route-f. The session in mode high
matched top-signoff-g before its edits, put 31 buffers on 36 nets for slew,
removed 3 buffers, inserted 1 and swapped 5 cells for setup (+0.8 ps in its
view) and put in 19 hold buffers (+5.2 ps). After legalising the new cells it
removed every signal wire and routed the top again globally with the flow's
settings: 79,750 nets, no overflow (top-route-f's global route: no overflow,
19.08% against 19.15% of the resources now). The flow's detailed route ended
with no violation in 54 minutes (25.8 GB). Sign-off of slack, clocks and
electrical on it (`--only slack,clocks,electrical`, -D final=...):

=====================================  ======================  ======================
Figure                                 top-signoff-g           top-eco-h
=====================================  ======================  ======================
Setup WNS, high and low, SS            -6.2 ps (4)             -2.9 ps (3)
Setup WNS, high, TT / FF               +148.5 / +221.4 ps      +146.1 / +219.6 ps
Hold WNS, high and low, TT             +1.4 ps                 +10.7 ps
Hold WNS, high and low, FF             -14.1 ps (17)           -6.5 ps (13)
Hold WNS, shift, SS / FF               -66.8 / -63.9 ps        -62.3 / -62.9 ps
Hold endpoints missed, shift, FF       891                     886
Slew pins over the limit, SS / TT / FF 13 / 0 / 0              65 / 41 / 74
=====================================  ======================  ======================

::

    fail setup/high/SS: -0.002922 ns (at least 0), axi_rvalid[0] to u_channel0/axi_rvalid; 3 of 26932 endpoints miss
    fail hold/high/FF: -0.006502 ns (at least 0), u_tile_buffer/gen_pair[3].u_write/u_data/q[160]$_DFF_P_/QN to u_tile_sram_p3_s1/u_macro/wd_in[160]; 13 of 26877 endpoints miss
    fail slew/high/FF: 74 pins over; worst u_regs/_15470_/A1 0.3994 ns (at most 0.32)

Timing improved in every mode, but the slew class grew, at TT and FF too: the
fresh global route gave many nets other wires, and the flow's own electrical
repair after its global route (global_route_post.tcl) was not repeated on
them. The round is therefore not adopted, and the routed top of top-route-f
stays final. The next round repeats the flow's post-route repair on the new
global route before the detailed route.

Run top-eco-i: the round with the electrical repair on its global route
=======================================================================

`make eco-cfe_top`, 8 threads, with the flow's electrical repair on the
global routes after the round's fresh global route (global_route_post.tcl,
with the stage's 20% slew and 10% capacitance margins). That repair found 67
slew violations and put in 67 buffers, leaving one pin (wire2860/A, 328.8
ps). On the global routes' estimates the session then read setup -37.2 ps
and hold -3.5 ps in mode high, a view that read worse than the routed
extraction in the earlier runs. Its detailed route was stopped with the
session once and run again from the same 5_1_grt.odb (`make
eco-route-cfe_top`, 8 threads): no violation after 47 minutes (peak 25.4
GB). Sign-off of slack, clocks and electrical on it (`--only
slack,clocks,electrical`):

=====================================  ======================  ======================
Figure                                 top-signoff-g           top-eco-i
=====================================  ======================  ======================
Setup WNS, high and low, SS            -6.2 ps (4)             -2.3 ps (2)
Hold WNS, high and low, FF             -14.1 ps (17)           -7.0 ps (14)
Hold WNS, shift, SS / TT / FF          -66.8 / -61.0 / -63.9   -62.3 / -60.6 / -64.2
Hold endpoints missed, shift, FF       891                     918
Slew pins over the limit, SS / TT / FF 13 / 0 / 0              22 / 4 / 32
=====================================  ======================  ======================

::

    fail setup/high/SS: -0.002341 ns (at least 0), axi_rvalid[0] to u_channel0/axi_rvalid; 2 of 26932 endpoints miss
    fail hold/high/FF: -0.007002 ns (at least 0), u_tile_buffer/gen_pair[3].u_write/u_data/q[160]$_DFF_P_/QN to u_tile_sram_p3_s1/u_macro/wd_in[160]; 14 of 26877 endpoints miss
    fail slew/high/SS: 22 pins over; worst u_tile_buffer/u_table_read/place13727/A 0.3885 ns (at most 0.32)
    fail slew/high/FF: 32 pins over; worst u_tile_buffer/_7981_/A1 0.3337 ns (at most 0.32)

The electrical repair on the fresh global route did not hold once the nets
were routed in detail: 22 pins at SS and 32 at FF (the A1 inputs of one
high-fanout tile buffer net) over the limit, against 13 and none. The
round is not adopted. Every fresh global route gives thousands of nets
other wires than the ones that sign-off read before the round, so the
next round keeps them: only the nets that its edits change are routed
again (ECO_ROUTE incremental, run top-eco-j).

Analysis shift-a: what bounds the channel clocks in shift
=========================================================

Read on top-route-f, before the scan taps are moved again: the top in mode
shift on sign-off's extraction and the partition's views (top-signoff-g), and
the flat netlist with the stitched SPEF (as run flat-g), each with the
channel clock switch outputs named as clocks of their own so that the
partitions' crossings show by direction. Figures at the fast corner, in ps.

=======  ========  =========  ===========  ============  ===========  ===========
Channel  ch_clk    core_clk   AXI input    AXI output    ch to core   top to core
         pin       pin        hold (view)  hold (view)   hold (flat)  setup (flat,
                                                                      high, slow)
=======  ========  =========  ===========  ============  ===========  ===========
0        339.4     314.9      -63.9        +136.0        +27.9        +22.2
1        304.4     281.9      -27.0        +106.4        +24.8        +4.6
2        286.0     260.4      -9.6         +90.5         +31.0        +55.1
3        307.2     284.8      -31.2        +109.0        +24.4        +155.2
4        333.2     309.5      -58.0        +130.5        +26.8        +232.1
5        293.9     270.7      -19.5        +96.7         +26.0        +144.6
6        275.3     249.9      -1.6         +80.8         +30.7        +43.6
7        294.4     271.0      -20.3        +96.9         +25.6        +43.7
=======  ========  =========  ===========  ============  ===========  ===========

- Each switch's scan tap already brings its channel clock pin some 25 ps
  after its partition's core clock pin, at every channel. The AXI inputs
  (axi_arready and axi_rdata lead) need the channel clock pin 2 to 64 ps
  earlier, and the AXI outputs would allow 80 to 136 ps.
- Inside each partition, the write pointer of the beat FIFO crosses from
  the channel clock into the core clock's synchronizers
  (u_beat_fifo/g_pointer_sync[*].u_wr_gray/meta). In shift both run on
  scan_clk and the crossing is timed as one clock; with the pins 25 ps apart
  it keeps 24 to 31 ps. A channel clock pin moved more than about 22 ps
  earlier, level with its core clock pin, fails these in flat timing. The
  scan taps alone therefore cover channels 2 and 6 (9.6 and 1.6 ps short).
- With 10 ps of margin the rest needs the core clock pin earlier too:
  channel 0 by some 52 ps, channel 1 by 15, channel 3 by 19, channel 4 by 46
  and channels 5 and 7 by about 8. That is bounded by
  the top's setup into the partitions' descriptor queues (+22.2 ps on
  channel 0, +4.6 ps on channel 1, at least +155 ps on channels 3 and 4) and
  by the hold of the tile write data out of them (+71.3, +11.2, +20.6 and
  +26.5 ps at the fast corner), which hold buffers at the top can restore.
- axi_arready and axi_rvalid keep only 1.4 to 17 ps of setup in high, so
  hold delay on those inputs is no remedy.

Shift hold of the AXI inputs therefore needs the tree stage: the switches'
scan taps and the core clock pins of channels 0, 1, 3, 4, 5 and 7 moved together,
with the top's setup into the descriptor queues of channels 0 and 1 gained
first (or the partition's channel clock registers landing earlier against
its core clock registers). It is not part of a repair round on the routed
top, whose taps stay as they are.

Run top-eco-j: the changed nets alone, routed again (stopped)
=============================================================

`make eco-cfe_top` with ECO_ROUTE incremental, 8 threads, on top-route-f.
The session in mode high repeated top-eco-h's edits (31 buffers on 36 nets
for slew; 3 buffers removed, 1 inserted and 5 cells swapped for setup, +0.8
ps in its view; 19 hold buffers, +5.2 ps), locked the 73,511 unchanged
cells for legalisation (85 cells moved, at most 37.8 um) and found 170
nets changed. Two faults stopped it:

- The setup repair's buffer removal left u_tile_buffer/u_table_read/q[182]
  at 841 ps of slew, which no later step of the session repaired.
- The global router's incremental round, opened after the edits, routed
  none of the changed nets, and the detailed route refused to start
  (`Global routing failed`). Probes on the routed database showed why: an
  incremental round opened right after read_db routes the nets of cells
  created or connected while it is open (a test buffer got its guides), but
  not nets changed before it opened, however their pins are touched
  afterwards.

The round now leaves buffer removal out of its setup repair and repairs
slew and capacitance once more after the hold repair. With ECO_ROUTE
incremental, eco.tcl writes its edits as commands (5_0_eco_edits.tcl), and
a second session (eco_route.tcl) reads the routed top again, removes the
fillers, opens the incremental round and applies them, so that the router
routes exactly the changed nets; their wires are removed and every other net
keeps its own (run top-eco-k).

Run top-eco-k: the edits applied under the incremental global route
===================================================================

`make eco-cfe_top` (ECO_ROUTE incremental, 8 threads) on top-route-f. The
session in mode high put 31 buffers on 36 nets for slew, swapped 3 cells for
setup (+0.8 ps in its view; no buffer removed), put in 19 hold buffers (+5.2
ps) and repaired 7 slew violations once more; legalisation moved 82 cells
with the 73,516 others locked, and 163 nets were written as changed.
eco_route.tcl applied the edits to a fresh copy of the routed top under the
incremental global route (82 cells placed, 163 nets changed, wires of 85
removed; every changed net got its global route). The flow's detailed route
kept the other nets' wires: 836 violations after its first round, none
after 31 minutes (peak 27.5 GB). Sign-off of slack, clocks and electrical
(`--only slack,clocks,electrical`, -D final=build/cfe_top_eco/...):

=====================================  ======================  ======================
Figure                                 top-signoff-g           top-eco-k
=====================================  ======================  ======================
Setup WNS, high / low, SS              -6.2 / -6.2 ps (4)      +1.4 / +8.3 ps
Setup WNS, high, TT / FF               +148.5 / +221.4 ps      +148.5 / +202.6 ps
Hold WNS, high and low, SS / TT        met / +1.4 ps           +2.0 / +5.2 ps (low)
Hold WNS, high and low, FF             -14.1 ps (17)           +1.0 ps
Hold WNS, shift, SS / TT / FF          -66.8 / -61.0 / -63.9   -66.8 / -61.0 / -63.9
Hold endpoints missed, shift, FF       891                     873
Slew pins over the limit, SS / TT / FF 13 / 0 / 0              0 / 0 / 0
Clocks (port skew, clock pin slew)     27 of 27 passed         27 of 27 passed
=====================================  ======================  ======================

::

    fail pending/setup/*: nothing fails under the pending row cfe_top:slack:setup/*: remove the row
    fail pending/slew/*: nothing fails under the pending row cfe_top:electrical:slew/*: remove the row
    fail hold/shift/FF: -0.063897 ns (at least 0), axi_rdata[32] to u_channel0/axi_rdata[32]; 873 of 26899 endpoints miss

The round is better in every class that it touches and equal in the shift
hold class, whose cause it does not address (analysis shift-a). It is
adopted: `make eco-cfe_top` is now part of `make signoff`, the sign-off's
final database is the round's, and the setup and slew pending rows are
removed.
