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

The routed top (677.8 x 213.8 um, run top-route-a, made by
`make top-picture PICTURE_ODB=build/cfe_top_be/results/asap7/cfe_top/base/6_final.odb
PICTURE_PNG=doc/images/cfe_top_routed.png`): eight partitions in the south row,
all twelve SRAMs upright in the north row, the logic band between them, cells
coloured by unit (the columns in the gaps between partitions are hold buffers
of the partitions' ports). The top after its clock trees is in
doc/images/cfe_top_cts.png, the placed top in doc/images/cfe_top_placed.png and
the placed partition in doc/images/fetch_channel_placed.png.

## Status

The partition `fetch_channel` is **signed off**: the full `signoff run` on its
routed database (run fc-route-b) gives SIGNOFF PASS, 27 checks passed and 7 not
applicable. The top `cfe_top` is **not signed off**. It is routed with no DRC or
LVS error and has a GDS (run top-route-a). Its full `signoff run` in modes
high, low and shift with `--record` (run top-signoff-b, the same layout as the
first full run top-signoff-a; runs/cfe_top_signoff.rst) wrote the top's figures
to runs/signoff.csv and passed 25 checks. Every miss of that run stands with its
figure in signoff/pending: setup and hold slack, clock port skew and slew,
electrical slew and the scan_clk port buffer, and static IR drop on VSS (2.018%
against 2.0%); its one further failure was the pending row of the then missing
record, which is removed. A repair round on the routed database (`make
eco-cfe_top`, run top-eco-b, fully signed off as top-signoff-c) fixed the port
buffer and the IR drop and halved the hold endpoints at the fast corner, but
made setup (-378.5 ps) and the clock tree worse, so the routed top of
top-route-a stays the final database and the hand-off views come from it
(`make handoff-cfe_top`). RTL is frozen at commit 6090b24 (specification,
section 13.1). Figures come from the runs named in runs/runs.csv and their
records in runs/, all made at RTL commit 6090b24; the bench and coverage
figures are from the tree of the commit that carries this README.

| Target (specification) | Goal | Measured | Source |
| --- | --- | --- | --- |
| Partition setup, slow corner, routed | >= 0 | +13.6 ps (high), +52.3 ps (low), +723.3 ps (shift) | fc-route-b, signoff |
| Partition hold, fast corner, routed | >= 0 | +8.4 ps in every mode | fc-route-b, signoff |
| Partition static IR drop | <= 1.0% | 0.36% | fc-route-b, signoff |
| Partition skew, ch_clk and core_clk | <= 80 ps | 67.0 ps (signoff's clock_skew) | fc-route-b |
| Partition insertion (mean arrival, slow) | within budget | core_clk 186 ps, channel clock 231 ps | fc-route-b |
| Partition DRC, LVS, overflow | 0 | 0, 0, 0 | fc-route-b, signoff |
| Top setup, placed, slow corner | >= -50 ps (-100 ps mem_lo_clk) | core_clk -19.7 ps, mem_hi_clk +10.2 ps, mem_lo_clk -19.8 ps | top-place-3 |
| Top hold after the tree (flow's mode, fast) | >= 0 | -197.6 ps, 953 endpoints below zero (miss); every AXI input met | top-cts-d |
| Top global route overflow | 0 | 0 | top-grt-e |
| Top setup, routed (high, slow / typical / fast) | >= 0 | -243.1 / -99.0 / -15.0 ps, 145 endpoints at slow (miss); low the same | top-signoff-a |
| Top hold, routed (high, fast) | >= 0 | -123.2 ps, 1,670 endpoints (miss); shift -140.8 ps | top-signoff-a |
| Top DRC, LVS, router violations | 0 | 0 (258 rules), clean (80,510 nets), 0 | top-signoff-a, top-route-a |
| Top static IR drop | <= 2.0% | 2.018% on VSS (miss) | top-signoff-a |
| Top power at the workload's activity | - | 204.48 mW (macros 175.64 mW) | top-signoff-a |
| Top clock skew, port registers | <= 50 ps from the mean | 102.6 ps (miss); clock skew 238.4 ps | top-signoff-a |
| core_clk insertion, top registers (slow) | <= 600 ps | 670.1 ps mean (miss) | top-signoff-a |
| Flat timing over the hierarchy, routed | >= 0 | setup -230.9 ps (high, slow), hold -162.0 ps (slow), -140.8 ps (shift, fast); core_clk skew 263.6 ps, insertion 859.6 ps (misses); each channel clock 24.5 to 41.3 ps, latest 685.8 to 741.3 ps (six of eight over 700) | top-route-a, `make flat-timing` |
| Tile rate, sustained workload | >= 95% | 99.25% | bench, run workload |
| Score interval | <= 4.0 cycles | 4.0 | bench, run score |
| Full rate up to 4 x TRACKER_ENTRIES latency | 511 cycles at 128 entries | 100% at 511, 99.83% at 512 | partition bench |
| Code to AR valid (15 core + 6 channel cycles plus the code register) | <= 22 ns at high rate | 19.63 ns | bench, run latency |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | `make coverage`, runs/coverage.rst |
| Partition utilization at start | 58% | 56.4% | fc-place-128b |
| Channels between partitions | <= 12 um | 11.772 um | floorplan check, top-cts-c |
| SLVT share | <= 25% of cells | partition 11.6% routed; top 19.0% routed (14,103 of 74,178) | fc-route-b, top-route-a |
| Cells, partition (limit 40,000) | 20,000 planned | 16,417 synthesis, 16,102 placed, 20,059 routed | fc-place-128b, fc-route-b |
| Cells, top own logic (limit 36,000) | 18,000 planned | 45,717 synthesis, 74,178 routed, 42,786 logic cells without buffers and ties (miss; the size check's bar of 54,000 passes) | top-place-3, top-signoff-a |
| Set-point switching test | 100 per partition, no loss, no pulse < 0.5 ns | 2,828 switches, no loss, shortest pulse 0.500 ns, on RTL and on the routed top's netlist with the routed partition | `make switching`, `make switching-netlist` |
| Scan shift | every chain | 2 partition chains on the routed partition; all 20 chains (45,600 flops) on the routed top with the routed partition | `make scan-shift`, `make scan-shift-top` |
| Top repair round (top-eco-b, full sign-off top-signoff-c) | - | setup -378.5 ps (420 endpoints), hold FF -118.8 ps (732), shift SS -269.3 ps, port skew 195.7 ps, clock slew 348.5 ps, IR VSS 1.758%, scan_clk buffered, one M2 spacing violation: worse than top-route-a, not adopted | top-eco-b, top-signoff-c |
| Hand-off views of the top | GDS, LEF, Liberty and SDC per mode, pin order, netlist, SPEF | written from top-route-a's database (Liberty for 3 modes x 3 corners) | `make handoff-cfe_top` |

## Closed and open

Closed: the specification and interface (doc/), the design review table with its
second round, two Murphi models (`make model`), the Python reference model,
full-size RTL of both levels (frozen), `signoff run --only
lock,design,bench,coverage,mutants` at both levels (mutants 27 of 30 and 17 of 20
in the partition, 26 of 30 and 19 of 20 at the top), coverage in CI, the
four-state run, scan shift through every chain, the switching test on RTL and
netlists, flat timing of the hierarchy (script, with planted faults), the
partition's full sign-off, and the top's clock trees, global route without
overflow, detailed route with no DRC or LVS error, GDS, full sign-off runs
(top-signoff-a, and top-signoff-b with the top's figures recorded in
runs/signoff.csv), and the top's hand-off views.

Open: the top's sign-off. Its routed misses stand in signoff/pending with
their figures (runs top-signoff-a and top-signoff-b): setup -243.1 ps at the
slow corner, from code_valid into the scorer's clock gate clones at the root of
the core tree; hold -162.0 ps (slow) and -123.2 ps (fast, 1,670 endpoints) on
scan and data inputs of registers in the late tail of the core tree;
core_clk port registers up to 102.6 ps from the mean and clock pins up to
252 ps of slew; 117 clock pins over the slew limit, mostly the macro clock
taps; scan_clk without a port buffer; VSS drop 2.018% against 2.0%. The repair
round (flow/cfe_top/eco.tcl and eco_route.tcl: port buffer, setup and hold
repair at both corners with the routed parasitics, unchanged cells locked,
full reroute) repaired hold to -10 ps in its own view before routing, but the
routed result missed by more (top-signoff-c), mostly through the clock-wire
buffers that it also added; a round without them (top-eco-c) was stopped in
detailed route with 20 violations left and has no sign-off run
(runs/cfe_top_signoff.rst). Also open: the core_clk insertion (670.1 ps mean
against 600 ps) and skew over the hierarchy (263.6 ps against 100 ps), the
channel clocks' latest arrival (six of eight up to 41.3 ps over 700 ps), and
the top's cell count above the 36,000 given as a ceiling in the locked limits.
The floorplan check's port strip item fails after the tree because hold repair
puts buffers on AXI read data port nets in the gaps between partitions,
outside the strip. Known weak points of the benches are listed in
runs/mutants.rst and in the design review.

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
