======================================================
cfe_top: detailed route and sign-off (run top-signoff)
======================================================

Run top-route-a
===============

Detailed route of the global route of run top-grt-e (make route-cfe_top with
TOP_STAGES for the detailed route, fill, final report and GDS stages), at RTL
6090b24, 8 threads. The router's count fell from 16,361 after the first pass to
1,742, 883, 24, 1, 1 and 0; the stage took 48 minutes (peak 25 GB). 1,350,016
um of wire, 682,761 vias, no antenna violation. The first GDS merge stopped on
the partition's empty cell; the top's flow now names the routed partition's
GDS (ADDITIONAL_GDS), and the merge passed.

Run top-signoff-a
=================

The first full run of signoff run signoff/cfe_top.toml on that layout, in
modes high, low and shift, 8 jobs, 40 minutes (DRC most of it). Verdict
SIGNOFF FAIL: 21 checks passed (lock, size, placement, design, grid, coverage,
parasitics, corners, bench, power, macros, gatesim, lvs, exceptions,
constrained, sdc, routing, mutants, drc, levels, goals), 4 not applicable.

Four failures came from the configuration, which had no entries yet for scan
inserted after synthesis (equiv and rtl: scan_out[16..19] and every scan
flop's next state), the interface's constant AXI address bits and burst
fields and the unread PADDR[1:0] (structure), and the top's crossings (136
unlisted in high and low). With [[inserted]], [[allow]] and [[crossing]]
entries, signoff run --only structure,crossings,equiv,rtl on the same layout
passed all four (equiv 6 of 6, structure 7 of 7, crossings 13 of 13, rtl 6 of
6). The other misses stand in signoff/pending:

==========================  ===============================================================
Check                       Figure (high unless named)
==========================  ===============================================================
slack, setup                -243.1 ps SS (145 endpoints), -99.0 ps TT, -15.0 ps FF; worst
                            code_valid into a scorer clock gate clone's enable
slack, hold                 -162.0 ps SS (490), -137.8 ps TT (859), -123.2 ps FF (1,670);
                            shift FF -140.8 ps (2,346)
clocks, port_skew           core_clk port registers up to 102.6 ps from the mean (SS,
                            limit 50), 306 of 1,548
clocks, slew                252.3 ps at TT (limit 60), 215 of 10,684 clock pins
electrical, slew            117 pins over 320 ps at SS, all on clock nets (macro taps)
electrical, port_buffers    scan_clk without an input buffer
ir, drop/VSS                2.018% (limit 2.0), 14.1 mV; VDD passes
record                      no row of the top in runs/signoff.csv yet
==========================  ===============================================================

Figures of the run: die 677.808 x 213.840 um (144,942.5 um2), cell area
9,757.0 um2, 74,178 placed cells, utilisation 58.7%, 42,786 logic cells
(buffers and ties aside; at most 54,000, 36,000 planned), power 204.48 mW at
the workload's activity (macros 175.64 mW: 12 SRAMs at 6 mW each and the
eight partitions), leakage 1.77 mW, clock power 12.39 mW, clock skew 238.4 ps,
mean clock arrival at SS 670.1 ps (core_clk), 672.6 ps (mem_hi_clk), DRC 0
(258 rules), LVS clean (80,510 nets, no open or short), static IR drop 2.018%
on VSS.

Flat timing of top-route-a
==========================

make flat-timing on the routed top (6_final.v and 6_final.spef) with the routed
partition's netlist and SPEF in all eight copies:

=============  ==============================  ==============================
Mode, corner   Setup WNS (endpoints)           Hold WNS (endpoints)
=============  ==============================  ==============================
high, slow     -230.9 ps (173)                 -162.0 ps (1,199)
high, fast     -13.3 ps (1)                    -124.3 ps (3,972)
low, slow      -230.9 ps (124)                 -162.0 ps (1,248)
low, fast      -13.3 ps (1)                    -126.4 ps (3,677)
shift, slow    -160.5 ps (6)                   -107.2 ps (243)
shift, fast    +177.6 ps                       -140.8 ps (645)
=============  ==============================  ==============================

core_clk over the hierarchy: skew 263.6 ps, insertion 859.6 ps (targets 100
and 600). Each channel clock now spreads 24.5 to 41.3 ps (target 80; 221 ps
before the switch registers were moved), and its latest arrival is 685.8 to
741.3 ps (target 700): six of the eight partitions miss by up to 41.3 ps,
since the pins were levelled to the latest and the switch registers sit 40 ps
after the partitions' registers.

Project checks on top-route-a
=============================

make scan-shift-top on the routed top's netlist with the routed partition:
PASS, 20 chains, 45,600 flops, 3,876 shift cycles (991 s). make
switching-netlist on the same netlists: PASS, 2,828 set-point switches, no lost
or duplicated beat, shortest ch_clk pulses 0.500 ns high and low.

Run top-eco-a
=============

make eco-cfe_top (flow/cfe_top/eco.tcl) on a copy of top-route-a's 5_route.odb,
with its own extraction read at both corners (worst hold -162.0 ps, worst setup
-317.3 ps in the flow's mode before the round). The scan_clk port buffer went in
at (2.14, 103.21) um, repair_clock_nets buffered 59 long clock wires (108
buffers), and hold repair inserted 3,538 buffers, leaving -10.0 ps (u_channel3
axi_arready). The first try failed legalisation (DPL-0036, 264 cells) with the
default displacement limits; the second used the flow's limits and placed
them: 3,647 cells added, 6,882 moved or resized, wires of 13,316 nets removed.
Its incremental global route then ran on one thread for over two hours without
finishing and was stopped, so the round has no routed result and no sign-off
run. The next step is to keep the guides of the unchanged nets smaller in
number: fewer moved cells (unchanged cells locked around legalisation) and
fewer destroyed wires.

Run top-signoff-b
=================

signoff run signoff/cfe_top.toml -j 6 --record on the layout of top-route-a
(unchanged since top-signoff-a), with the [[inserted]], [[allow]] and
[[crossing]] entries in place: 25 checks passed, 4 not applicable (frozen,
antenna, rebuilt, faults), about 57 minutes. The open items are ir, slack,
clocks and electrical, each with its pending row; the only failure was the
pending row of the record itself ("nothing fails under the pending row
cfe_top:record"), since this run wrote the top's 18 figures to
runs/signoff.csv. The row is removed. Figures are those of top-signoff-a:
setup -0.24309 ns, hold -0.16201 ns, cell area 9,756.98 um2, power 204.484 mW,
die 144,942 um2, wire length 1,350,020 um, 82,182 timed endpoints.

Run top-eco-b
=============

make eco-cfe_top, 8 threads, with the unchanged cells locked around
legalisation and the incremental global route limited to the flow's 10
rip-up rounds. Before the round, in the flow's mode with both corners, setup
was -317.3 ps (the worst a scan input, scan_in[19] into the APB bridge's
u_apb_bridge/req_wdata[28] SI, which the sign-off modes do not time) and hold
-162.0 ps. Setup repair (pin swaps left out) resized 439 cells, cloned 6 and
left 43 of 123 endpoints, TNS -2,331.5 ps; hold repair inserted 3,543 buffers
and left -10.0 ps at u_channel3/axi_arready. With the 73,918 unchanged cells
locked, legalisation moved only the 3,912 new and resized cells (max 58.4 um);
wires of 3,984 nets were removed and the global router routed 7,035 nets in
about 20 minutes, 97 overflowing cells left. The detailed router, from the
wires that the other nets kept, met 1.6 million violations by 60% of its first
round (the full route of top-route-a had 10,416 at that point), and was
stopped. The round's placement (5_eco.odb) was then routed in full: every
signal wire removed, a new global route and a detailed route from scratch, as
the flow does (ECO_ROUTE = full, now the default). A second copy of the round
started with ECO_ROUTE = full in parallel was ended by the kernel's
out-of-memory killer when both detailed routers ran (about 24 GB each).

The full route of top-eco-b (12 threads): global route 7 minutes, 511
overflowing cells left after the 10 rip-up rounds (top-grt-e had none);
detailed route in 64 rounds, about 80 minutes, 24 GB, one violation left
(Metal spacing on M2 between net21552 and u_channel3's obstruction at
(264.16, 11.80) um, a top net that passes 1 um inside the partition's edge);
final report and GDS in the flow's steps.

Run top-signoff-c
=================

signoff run signoff/cfe_top.toml -j 10 --record on top-eco-b's final
database, about 55 minutes. Verdict SIGNOFF FAIL, 24 passed; failed: routing
(the one spacing violation), ir (VSS now passes, 1.758%, so its pending row
matched nothing) and electrical (two hold buffers over their capacitance
limit, u_scorer/hold42540/Y 38.3 fF against 23.0 fF; the scan_clk port
buffer passes); open: slack and clocks. The round made the top worse:

==========================  ====================  ====================
Figure                      top-signoff-a/b       top-signoff-c
==========================  ====================  ====================
Setup WNS, high, SS         -243.1 ps (145)       -378.5 ps (420)
Hold WNS, high, FF          -123.2 ps (1,670)     -118.8 ps (732)
Hold WNS, shift, SS         -                     -269.3 ps
Port skew, core_clk, SS     102.6 ps (306)        195.7 ps (184)
Clock pin slew, TT          252.3 ps (215)        348.5 ps (201)
Electrical slew, SS         117 pins              203 pins
IR drop, VSS                2.018%                1.758%
Cell area                   9,757.0 um2           10,140.8 um2
Power                       204.48 mW             205.14 mW
==========================  ====================  ====================

The worst setup path (u_scorer/active_code[210] to code_operand[18]) is
launched through three of the 108 buffers that repair_clock_nets added on the
core tree (max_length41442, wire41470, wire41434: BUFx3, 318 ps of slew at the
scorer's clock gate u_active_gate/u_icg_part4), and flat timing of the
repaired top (make flat-timing) gave core_clk insertion 1,009.8 ps against
859.6 ps before and skew 368.3 ps against 263.6 ps. Its figures were not kept
in runs/signoff.csv, which holds those of top-signoff-b. The clock-wire step
is now off (ECO_CLOCK_WIRE_UM = 0), and top-eco-c repeats the round without it.
make scan-shift-top on the repaired netlist passed (20 chains, 45,600 flops).

Run top-eco-c
=============

make eco-cfe_top TOP_ECO=build/cfe_top_eco_c, 10 threads, the round of
top-eco-b without the clock-wire buffers (ECO_CLOCK_WIRE_UM = 0). Setup
repair resized 446 cells and cloned 7 (flow-mode WNS -317.3 ps unchanged, on
scan_in[19] into u_apb_bridge/req_wdata[28] SI, which the sign-off modes do not
time); hold repair inserted 2,432 buffers, leaving -11.4 ps at
u_scorer/code_q[92] D in its own view. Legalisation moved the 2,440 new and 255
resized cells only (max 51.2 um), in 2.5 minutes. The full global route left
798 overflowing cells after its 10 rounds (7 minutes).
The detailed route was stopped in its 60th round after about 107 minutes,
with 20 or 21 violations left since its 36th round (top-eco-b ended with
one), so this round has no final database and no sign-off run. Its global
route also left more overflow than top-eco-b's (798 cells against 511); where
that overflow and the 20 violations lie was not read before the stop.
