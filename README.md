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

The routed top (677.8 x 213.8 um, run top-route-d, made by
`make top-picture PARTITION_VIEWS=$PWD/build/fetch_channel_be/views
PICTURE_ODB=build/cfe_top_be/results/asap7/cfe_top/base/6_final.odb
PICTURE_PNG=doc/images/cfe_top_routed.png`): eight partitions in the south row,
all twelve SRAMs upright in the north row, the logic band between them, cells
coloured by unit. The clock distribution is in doc/images/cfe_top_clock.png
(`make clock-picture`: trunk red, channel spines blue, regional gates' trees
orange, other tree nets green, run top-route-b), the top after its clock trees
in doc/images/cfe_top_cts.png, the placed top in doc/images/cfe_top_placed.png
and the placed partition in doc/images/fetch_channel_placed.png.

## Status

The partition `fetch_channel` is **signed off**: its full `signoff run` gives
SIGNOFF PASS (27 checks passed, 7 not applicable), first on run fc-route-b and
again on its clean-checkout rebuild fc-route-c. The top `cfe_top` is **not
signed off**. A `make signoff` on a clean clone of commit 685cba4 (run full-a,
runs/cfe_top_closure.rst) rebuilt both levels identically to the runs that they
repeat and ran the top's first full sign-off with drc (top-signoff-e): DRC,
LVS, IR drop, routing, equivalence, crossings, bench, gatesim, coverage and
mutants pass, and setup, hold, clocks and electrical stay open.

The figures below come from commit 5fe5873, whose flow built run top-route-d
(scan_in held at 0 outside shift, the asynchronous inputs bounded from the clock's
source edge, the APB scan tap on the trunk, margins in the last electrical repair). Its sign-off top-signoff-f ran
every check with `--record` except coverage, mutants and rtl, whose inputs (RTL
and synthesized netlist) are those of top-signoff-e, where they passed; gatesim,
power, IR, crossings and levels ran in a second pass after the partition's own
sign-off had been run in the same build folder (SIGNOFF PASS, 28 checks).
runs/signoff.csv holds the figures of top-signoff-f, and every miss stands in
signoff/pending with its figure and cause. `make handoff-cfe_top` wrote the
hand-off views of top-route-d into build/handoff/cfe_top; they are not yet
committed.

| Target (specification) | Goal | Measured | Source |
| --- | --- | --- | --- |
| Partition setup, slow corner, routed | >= 0 | +13.6 ps (high), +52.3 ps (low), +723.3 ps (shift) | fc-route-b, fc-route-c |
| Partition hold, fast corner, routed | >= 0 | +8.4 ps in every mode | fc-route-b, fc-route-c |
| Partition static IR drop | <= 1.0% | 0.36% | fc-route-c |
| Partition DRC, LVS, overflow | 0 | 0, 0, 0 | fc-route-c |
| Partition insertion (mean arrival, slow) | within budget | core_clk 186 ps, channel clock 231 ps | fc-route-b |
| Top setup, routed (high and low) | >= 0 | SS -179.2 ps (80 endpoints, miss); met at TT and FF; shift met | top-signoff-f |
| Top hold, routed | >= 0 | high and low FF -28.2 ps (39, miss); shift -67.7 ps at SS, -67.3 ps at FF (926, AXI inputs, miss) | top-signoff-f |
| Top global route overflow, router violations | 0 | 0, 0 | top-grt-h, top-route-d |
| Top DRC | 0 beyond the stock classes | 0 (138,134 stock markers) | top-signoff-f; 0 on top-route-c (top-signoff-e) |
| Top LVS | clean | clean | top-signoff-f |
| Top static IR drop | <= 2.0% | VDD 0.90%, VSS 0.91% | top-signoff-f |
| Top power at the workload's activity | - | 205.4 mW (SRAMs taken at 6 mW each) | top-signoff-f |
| Top port registers from the mean (core_clk) | <= 50 ps | 56.9 ps at SS, 28 of 1,545 (miss); met at TT and FF | top-signoff-f |
| Top clock pin slew at TT | <= 60 ps | 62.5 ps, 3 of 10,946 pins (miss) | top-signoff-f |
| Top electrical | 0 | 20 slew pins at SS on the scorer's gate copies' scan enables (miss); capacitance met | top-signoff-f |
| core_clk over the hierarchy (slow) | insertion <= 600 ps, skew <= 100 ps | insertion 573.0 ps, skew 121.3 ps (miss) | top-route-d, `make flat-timing` |
| Channel clocks over the hierarchy (slow) | latest <= 700 ps, skew <= 80 ps | latest 638.8 to 668.6 ps, skew 24.0 to 26.7 ps | top-route-d, `make flat-timing` |
| Flat timing over the hierarchy, routed | >= 0 | setup -179.2 ps (high, slow); hold -28.2 ps (high, fast, 990 endpoints, AXI inputs into the partitions among them), -53.1 ps (shift, fast) (misses) | top-route-d, `make flat-timing` |
| Hand-off models against flat timing | within 10 ps | optimistic by up to 35 ps setup and 105 ps hold (miss) | model-a on top-route-c |
| Tile rate, sustained workload | >= 95% | 99.25% | bench, top-signoff-f |
| Score interval | <= 4.0 cycles | 4.0 | bench, top-signoff-f |
| Full rate up to 4 x TRACKER_ENTRIES latency | 511 cycles at 128 entries | 100% at 511, 99.83% at 512 | partition bench |
| Code to AR valid (17 core + 6 channel cycles) | <= 23 ns at high rate | 20.63 ns at the high rate; the bench's figure of 24.96 ns is its worst probe at the low rate (bound 29 ns), and every probe passed its own rate's bound | bench run latency, top-signoff-e |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | top-signoff-e, runs/coverage.rst |
| Mutants killed | - | partition 27 of 30 and 17 of 20, top 26 of 30 and 20 of 20 | top-signoff-e, runs/mutants.rst |
| Channels between partitions | <= 12 um | 11.772 um | floorplan check |
| Floorplan check at the top | pass | every item passes; planted pin_order, orientation and gap faults caught | top-route-d, full-a |
| SLVT share | <= 25% of cells | partition 11.6%; top 18.5% of 71,288 | fc-route-c, top-route-d |
| Cells, top own logic (size check at 54,000) | - | 46,108 synthesis, 71,288 routed | top-signoff-f |
| Top cell area | - | 9,830.7 um2 | top-signoff-f |
| Set-point switching test | 100 per partition, no loss, no pulse < 0.5 ns | 2,840 switches, no loss, shortest pulse 0.500 ns, on RTL and on the netlists of top-route-c and top-route-d | `make switching`, `make switching-netlist` |
| Scan shift | every chain | all 20 chains (45,862 flops, 3,876 shift cycles) on top-route-d's netlist with the routed partition; planted faults caught | `make scan-checks` |
| Four-state run | no unknown control output after reset | pass at both levels | full-a |

## Closed and open

Closed: the specification and interface (doc/), the design review with its
rounds on the plan, the later changes and the clock plan (K1 to K7), two Murphi
models (`make model`), the Python reference model, full-size RTL of both levels,
the function checks at both levels (bench, coverage, mutants, gatesim, rtl,
equivalence), the four-state run, the switching test on RTL and on the routed
netlists, scan shift through all 20 chains, flat timing of the hierarchy and
the model comparison (scripts with planted faults), the partition's full
sign-off, a clean-checkout `make signoff` of both levels, and for the top: the
designed clock distribution, routing without violations, DRC, LVS, IR drop,
capacitance, the floorplan check, core_clk insertion and both channel clocks'
insertion and skew over the hierarchy, and the integration notes.

Open, each with its figure and cause in signoff/pending: the top's setup at SS
(-179.2 ps, the scorer's operand multiplexer, whose stages stand up to 150 um
apart because the active code register follows the code input register along
the south edge; a placement region for it was tried and stopped, run
top-place-op-a), hold at FF (-28.2 ps, scan inputs between gap gate copies) and
in shift (-67.7 ps, the AXI inputs, whose registers sit 170 ps after the scan
clock's mean behind the partitions' channel trees), core_clk port skew (56.9
ps) and skew over the hierarchy (121.3 ps), clock slew (62.5 ps, 3 pins), 20
slew pins on gate copies' scan enables, and the hand-off models' optimism
against flat timing. The switch registers of the channel clocks are still placed
at their partitions' AXI registers by delay stages (424 buffers), since no level
of the spines lies that late (specification, section 9.3). The hand-off views
are not yet committed with [[rebuilt]] entries, and release 1.0 is not made.
Known weak points of the benches are listed in runs/mutants.rst and in the
design review.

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
| `make four-state`, `make scan-shift`, `make scan-shift-top`, `make switching`, `make switching-netlist`, `make flat-timing`, `make model-compare` | the project's own checks; each has a `-fault` target that shows it fails on a bad input (`make project-checks` runs them all but the model comparison, `make scan-checks` both scan shifts) |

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
