# Firozabad-CFE

Firozabad-CFE is the neuron-cluster predictor and fetch engine of an LLM inference
card, in ASAP7 at a 1.0 GHz core clock. A scorer rates every cluster of 16
feed-forward neurons against the dense engine's activation code, a selector keeps
the clusters that reach the layer's threshold within its budget, and eight fetch
channels read each selected cluster's weights from the card's eight LPDDR5X
channels over AXI4. The tile buffers put each cluster out as one 32 KiB tile, a
1,024-bit row per core cycle. The design has two levels: the partition
`fetch_channel`, hardened once and placed eight times, and the top `cfe_top` with
the scorer, selector, tile buffers, APB registers and twelve 256 x 256 SRAMs.

![Routed top level](doc/images/cfe_top_routed.png)

The routed top (677.8 x 213.8 um, run top-route-b, made by
`make top-picture PICTURE_ODB=build/cfe_top_be/results/asap7/cfe_top/base/6_final.odb
PICTURE_PNG=doc/images/cfe_top_routed.png`): eight partitions in the south row,
all twelve SRAMs upright in the north row, the logic band between them, cells
coloured by unit. The clock distribution of the same run is in
doc/images/cfe_top_clock.png (`make clock-picture`: trunk red, channel spines
blue, regional gates' trees orange, other tree nets green), the top after its
clock trees in doc/images/cfe_top_cts.png, the placed top in
doc/images/cfe_top_placed.png and the placed partition in
doc/images/fetch_channel_placed.png.

## Status

The partition `fetch_channel` is **signed off**: the full `signoff run` on its
routed database (run fc-route-b) gives SIGNOFF PASS, 27 checks passed and 7 not
applicable. The top `cfe_top` is **not signed off**. It was rebuilt on a
designed clock distribution (specification, section 9: a fixed trunk and
balanced tree to eight regional leaves, regional clock gate copies, matched
channel spines) and with the scorer's code input register, a change after RTL
freeze for the setup miss of run top-signoff-a (specification, section 13.1).
The routed result, run top-route-b, has no router violation and a GDS. Its
sign-off run top-signoff-d ran every check but drc, antenna's deck, the
function checks (bench, coverage, mutants, gatesim, rtl), rebuilt, frozen,
faults and record, to fit the session, so it is not a full run and recorded
nothing. It passed 18 checks, LVS and IR drop among them, and its misses stand
in signoff/pending. runs/signoff.csv still holds the figures of top-signoff-b
on the earlier layout top-route-a. The figures below come from commit 5ce9c6d
and the runs named (runs/runs.csv, runs/cfe_top_closure.rst,
runs/cfe_top_clock_tree.rst). The flow at the commit that carries this README
rebuilds top-route-b; the hand-off views in build/handoff/cfe_top were written
from it.

| Target (specification) | Goal | Measured | Source |
| --- | --- | --- | --- |
| Partition setup, slow corner, routed | >= 0 | +13.6 ps (high), +52.3 ps (low), +723.3 ps (shift) | fc-route-b, signoff |
| Partition hold, fast corner, routed | >= 0 | +8.4 ps in every mode | fc-route-b, signoff |
| Partition static IR drop | <= 1.0% | 0.36% | fc-route-b, signoff |
| Partition skew, ch_clk and core_clk | <= 80 ps | 67.0 ps (signoff's clock_skew) | fc-route-b |
| Partition insertion (mean arrival, slow) | within budget | core_clk 186 ps, channel clock 231 ps | fc-route-b |
| Partition DRC, LVS, overflow | 0 | 0, 0, 0 | fc-route-b, signoff |
| Top setup, routed (high, SS / TT / FF) | >= 0 | -202.4 ps (103 endpoints) / -24.5 ps (2) / +33.4 ps (miss); low the same at SS; shift +139.8 ps | top-signoff-d |
| Top hold, routed (FF) | >= 0 | high -33.1 ps (51 endpoints), low -29.2 ps (49), shift -70.0 ps (968, scan_in[19] into the APB bridge) (misses) | top-signoff-d |
| Top global route overflow, router violations | 0 | 0, 0 | top-grt-g, top-route-b |
| Top LVS | clean | clean | top-signoff-d |
| Top DRC | 0 | not run for top-route-b (0 on top-route-a, top-signoff-a) | - |
| Top static IR drop | <= 2.0% | VDD 0.96%, VSS 0.92% | top-signoff-d |
| Top power at the workload's activity | - | 205.4 mW | top-signoff-d |
| Top port registers from the mean (core_clk) | <= 50 ps | 57.5 ps at SS, 43 of 1,548 (miss); 47.1 ps at TT, 41.6 ps at FF | top-signoff-d |
| Top clock pin slew at TT | <= 60 ps | 63.4 ps, 3 of 10,946 pins (miss) | top-signoff-d |
| Top electrical | 0 | 104 slew pins at SS on scan nets, one capacitance pin at 23.76 fF (misses); scan_clk port buffer present | top-signoff-d |
| core_clk over the hierarchy (slow) | insertion <= 600 ps, skew <= 100 ps | insertion 577.6 ps, skew 124.9 ps (miss) | top-route-b, `make flat-timing` |
| Channel clocks over the hierarchy (slow) | latest <= 700 ps, skew <= 80 ps | latest 632.0 to 668.4 ps, skew 24.0 to 26.6 ps | top-route-b, `make flat-timing` |
| Flat timing over the hierarchy, routed | >= 0 | setup -202.4 ps (high, slow); hold -101.5 ps (high, fast), -76.2 ps (shift, slow) (misses) | top-route-b, `make flat-timing` |
| Tile rate, sustained workload | >= 95% | 99.25% | bench, run workload |
| Score interval | <= 4.0 cycles | 4.0 | bench, run score |
| Full rate up to 4 x TRACKER_ENTRIES latency | 511 cycles at 128 entries | 100% at 511, 99.83% at 512 | partition bench |
| Code to AR valid (15 core + 6 channel cycles plus the input and code registers) | <= 23 ns at high rate | 20.63 ns | bench, run latency |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | `make coverage`, runs/coverage.rst |
| Partition utilization at start | 58% | 56.4% | fc-place-128b |
| Channels between partitions | <= 12 um | 11.772 um | floorplan check |
| Floorplan check at the top (pin order, SRAM orientation, port strip, chains) | pass | all items pass; planted pin_order, orientation and gap faults caught | top-route-b, `make floorplan-final` |
| SLVT share | <= 25% of cells | partition 11.6%; top 18.6% (13,185 of 70,942) | fc-route-b, top-route-b |
| Cells, partition (limit 40,000) | 20,000 planned | 16,417 synthesis, 20,059 routed | fc-place-128b, fc-route-b |
| Cells, top own logic (size check at 54,000) | - | 46,108 synthesis, 70,942 routed | top-signoff-d |
| Top cell area | - | 9,772.3 um2 | top-signoff-d |
| Set-point switching test | 100 per partition, no loss, no pulse < 0.5 ns | 2,840 switches, no loss, shortest pulse 0.500 ns, on RTL and on top-route-b's netlist with the routed partition | `make switching`, `make switching-netlist` |
| Scan shift | every chain | all 20 chains (45,862 flops, 3,876 shift cycles) on top-route-b's netlist with the routed partition | `make scan-shift-top` |

## Closed and open

Closed: the specification and interface (doc/), the design review with its
rounds on the plan, the later changes and the clock plan (K1 to K7), two Murphi
models (`make model`), the Python reference model, full-size RTL of both levels,
`signoff run --only lock,design,bench,coverage,mutants` at both levels (mutants
27 of 30 and 17 of 20 in the partition, 26 of 30 and 20 of 20 at the top),
coverage in CI, the four-state run, the switching test on RTL and on
top-route-b's netlist, scan shift through all 20 chains of top-route-b, flat timing of
the hierarchy (script, with planted faults), the partition's full sign-off, the
floorplan check at the top with its planted faults, and for the top: the
designed clock distribution, routing without violations, LVS, IR drop, the
scan_clk port buffer, core_clk insertion and both channel clocks' insertion and
skew over the hierarchy.

Open, each with its figure in signoff/pending and the table above: the top's
setup at SS (-202.4 ps, a scorer path not yet read after the new tree), hold at
FF (-33.1 ps, 51 endpoints) and in shift (-102.1 ps at SS from scan_in[19] into
the APB bridge, whose scan tap landed its registers 114 ps after the core
mean), core_clk port skew (57.5 ps at SS), clock slew (63.4 ps, 3 pins), 104
slew pins on scan nets and one capacitance pin, and core_clk skew over the
hierarchy (124.9 ps against 100 ps). The switch registers of the channel clocks
are still placed at their partitions' AXI registers by delay stages (424
buffers), since no level of the spines lies that late (specification, section
9.3). A full sign-off run with drc and --record on top-route-b and a clean-checkout
`make signoff` are not yet done. Known weak points of the benches are listed in runs/mutants.rst and
in the design review.

## Use

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing checks (`make ci`): bench and coverage, mutants, partition flow through detailed placement with its checks, `signoff --early` on both levels |
| `make bench`, `make mutants`, `make coverage` | the sign-off command's function checks at both levels |
| `make model` | the Murphi models (rumur), outside CI |
| `make place-fetch_channel`, `make place-cfe_top` | each level through detailed placement |
| `make route-fetch_channel`, `make views-fetch_channel` | the partition's back end to GDS, and its LEF and Liberty views (one session a corner) |
| `make route-cfe_top` | the top's back end against the routed partition's views |
| `make eco-cfe_top` | the repair round on the routed top, in a work folder of its own (build/cfe_top_eco), to GDS; `signoff run signoff/cfe_top.toml -D final=build/cfe_top_eco/results/asap7/cfe_top/base` judges it |
| `make handoff-cfe_top` | the top's hand-off views from its final database, in build/handoff/cfe_top |
| `make signoff` | both levels from a clean checkout to GDS, each level's full sign-off, and `make project-checks` |
| `signoff run signoff/fetch_channel.toml` | the partition's full sign-off |
| `make four-state`, `make scan-shift`, `make scan-shift-top`, `make switching`, `make switching-netlist`, `make flat-timing` | the project's own checks; each has a `-fault` target that shows it fails on a bad input |

Tools: the machine's `signoff` command is the project's sign-off and only its
SIGNOFF PASS counts. The flow is OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform; Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and rumur are used as installed.

## Layout of the repository

| Folder | Content |
| --- | --- |
| rtl/, sim/ | SystemVerilog RTL, one module per file; the SRAM's behavioural model |
| tb/, tests/ | the two sign-off benches; the project's own tests and generated cases |
| model/ | reference model, case generator, Murphi models |
| constraints/ | SDC of both levels, every mode |
| flow/ | ORFS configurations and hook scripts by level |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the run table and run records |
