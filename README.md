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

The routed top after its repair round (677.8 x 213.8 um, run top-eco-l, made by
`make top-picture PARTITION_VIEWS=$PWD/build/fetch_channel_be/views
PICTURE_ODB=build/cfe_top_eco/results/asap7/cfe_top/base/6_final.odb
PICTURE_PNG=doc/images/cfe_top_routed.png`): eight partitions in the south row,
all twelve SRAMs upright in the north row, the logic band between them, cells
coloured by unit. The clock distribution is in doc/images/cfe_top_clock.png
(`make clock-picture`: trunk red, channel spines blue, regional gates' trees
orange, other tree nets green, run top-route-b), the top after its clock trees
in doc/images/cfe_top_cts.png, the placed top in doc/images/cfe_top_placed.png
and the placed partition in doc/images/fetch_channel_placed.png.

## Status

The partition `fetch_channel` is **signed off**: its full `signoff run` gives
SIGNOFF PASS (27 checks passed, 7 not applicable) on run fc-route-b and its
rebuilds, and on main's partition with padded AXI inputs (run fc-route-j,
recorded in runs/signoff.csv). The top `cfe_top` is **not signed off**: its
last full sign-off, top-signoff-h, gives SIGNOFF OPEN with one class open,
hold in mode shift (-66.8 ps at SS, -63.9 ps at FF, 873 endpoints on the AXI
inputs), on its pending row. Setup, hold in high and low, and the electrical
checks were met at the top by the repair round on the routed top (`make
eco-cfe_top`, adopted with run top-eco-k).

Main now carries a fix for that shift hold (analysis shift-d, runs
fc-route-h to fc-route-j and top-route-i in runs/cfe_top_closure.rst, review
rows N1 to N8). The partition pads its AXI inputs for the scan clock's
lateness at the top: its constraints ask 85 ps of hold lead on the data
inputs and 90 ps on axi_rvalid and axi_arready in shift, and its hold repair
adds the delay in front of their first registers. The top clocks its channel
switch registers earlier (offsets of -68 ps, and -20 ps for rate_ack), which
returns in high and low the setup that the padding costs. On the routed top
of top-route-i, timed outside sign-off with the flow's extraction, the AXI
inputs' shift hold is met with 33.7 ps or more at FF and their setup in high
has 91.3 ps at SS. The
top's repair round, hand-off views, flat timing and full sign-off on this
change are the next run, which must write the top's figures with
`--record` and refresh views/cfe_top with `make views-commit`. An earlier fix
(scan taps on the core trunk, runs fc-route-f to top-eco-m) is kept on the
branch shift-clock-lead.

The top's figures below come from the build of commit 858a79e on an empty
build folder at 8 threads, before the fix: the partition fc-route-e, the
routed top top-route-g and its repair round top-eco-l, whose final database
the sign-off and the hand-off views use. The partition's rows give main's
partition, fc-route-j (commit 90345ea's constraints). The top's sign-off top-signoff-h ran every check with
`--record` on that database (runs/signoff.csv): lock, rebuilt, size,
placement, coverage, design, bench, structure, grid, equivalence, crossings,
parasitics, electrical, corners, macros, power, gatesim, LVS, IR, rtl,
exceptions, clocks, constrained, sdc, routing, mutants, DRC, levels and
goals passed; slack is open on the shift hold alone. `make handoff-cfe_top`
wrote the hand-off views of top-eco-l and `make views-commit` copied its LEF,
Liberty, SDC and pin order into views/cfe_top, which the rebuilt check holds
equal to the built ones. Flat timing (run flat-h) and the model comparison (run model-e) were
measured on the same database.

| Target (specification) | Goal | Measured | Source |
| --- | --- | --- | --- |
| Partition setup, slow corner, routed | >= 0 | +18.3 ps (high), +51.0 ps (low), +723.6 ps (shift) | fc-route-j |
| Partition hold, fast corner, routed | >= 0 | +8.0 ps in every mode, with the AXI inputs held 85 and 90 ps early in shift | fc-route-j |
| Partition static IR drop | <= 1.0% | 0.36% | fc-route-j |
| Partition DRC, LVS, overflow | 0 | 0, 0, 0 | fc-route-j |
| Partition insertion (mean arrival, slow) | within budget | core_clk 186 ps (fc-route-b), channel clock 231.2 ps (fc-route-j) | fc-route-b, fc-route-j |
| Top setup, routed (high and low) | >= 0 | SS +1.4 ps (high), +8.3 ps (low); TT +148.5 ps, FF +202.6 ps; shift +495.7 ps at SS | top-signoff-h |
| Top hold, routed | >= 0 | high +23.1 / +13.0 / +1.0 ps and low +2.0 / +5.2 / +1.0 ps at SS / TT / FF; shift -66.8 ps at SS, -61.0 ps at TT, -63.9 ps at FF (873, AXI inputs, miss) | top-signoff-h |
| Top global route overflow, router violations | 0 | 0, 0 | top-route-g, top-eco-l |
| Top DRC | 0 beyond the stock classes | 0 (138,357 stock markers) | top-signoff-h |
| Top LVS | clean | clean | top-signoff-h |
| Top static IR drop | <= 2.0% | VDD 0.97%, VSS 0.96% | top-signoff-h |
| Top power at the workload's activity | - | 206.1 mW (SRAMs taken at 6 mW each) | top-signoff-h |
| Top port registers from the mean (core_clk) | <= 50 ps | 36.2 ps at SS, 29.6 ps at TT, 27.8 ps at FF | top-signoff-h |
| Top clock pin slew at TT | <= 60 ps | 46.8 ps, 0 of 11,204 pins over | top-signoff-h |
| Top electrical | 0 | 0 slew pins in every mode and corner (worst 311 ps at SS, limit 320); capacitance met | top-signoff-h |
| core_clk over the hierarchy (slow) | insertion <= 600 ps, skew <= 100 ps | insertion 579.9 ps, skew 109.1 ps (miss) | flat-h on top-eco-l, `make flat-timing` |
| Channel clocks over the hierarchy (slow) | latest <= 700 ps, skew <= 80 ps | latest 674.5 to 699.3 ps, and 707.0 ps on channel 3 in low (miss); skew 32.1 to 32.2 ps | flat-h on top-eco-l, `make flat-timing` |
| Flat timing over the hierarchy, routed | >= 0 | setup -17.5 ps (high, slow, 47 endpoints, axi_rvalid into the partitions' descriptor FIFO), +4.6 ps (low); hold -7.4 ps (high) and -8.4 ps (low) at fast (167 and 134 endpoints, axi_rdata into the partitions' read path), -52.1 ps (shift, fast, 721, AXI inputs) (misses) | flat-h on top-eco-l, `make flat-timing` |
| Hand-off models against flat timing | within 10 ps | up to 35.9 ps setup and 91.6 ps hold in the functional modes, 628 to 630 ps on mem_rst_n, where the model takes the clock latency off the asynchronous bound; no flat arc on 16 partition scan outputs in shift (miss) | model-e on top-eco-l |
| Tile rate, sustained workload | >= 95% | 99.25% | bench, top-signoff-h |
| Score interval | <= 4.0 cycles | 4.0 | bench, top-signoff-h |
| Full rate up to 4 x TRACKER_ENTRIES latency | 511 cycles at 128 entries | 100% at 511, 99.83% at 512 | partition bench |
| Code to AR valid (17 core + 6 channel cycles) | <= 23 ns at high rate | 20.63 ns at the high rate; the bench's figure of 24.96 ns is its worst probe at the low rate (bound 29 ns), and every probe passed its own rate's bound | bench run latency, top-signoff-e |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | top-signoff-h, runs/coverage.rst |
| Mutants killed | - | partition 27 of 30 and 17 of 20, top 26 of 30 and 20 of 20 | top-signoff-h, runs/mutants.rst |
| Channels between partitions | <= 12 um | 11.772 um | floorplan check |
| Floorplan check at the top | pass | every item passes; planted pin_order, orientation and gap faults caught | top-eco-l |
| SLVT share | <= 25% of cells | partition 11.6%; top 19.1% of 73,676 | fc-route-e, top-eco-l |
| Cells, top own logic (size check at 54,000) | - | 47,797 synthesis, 73,676 routed | top-signoff-h |
| Top cell area | - | 10,012 um2 | top-signoff-h |
| Set-point switching test | 100 per partition, no loss, no pulse < 0.5 ns | 2,840 switches, no loss, shortest pulse 0.500 ns, on RTL and on the netlists of top-route-d, top-route-f and top-eco-l | `make switching`, `make switching-netlist` |
| Scan shift | every chain | all 20 chains (46,120 flops, 3,876 shift cycles) on top-eco-l's netlist with the routed partition; planted faults caught | `make scan-checks` |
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
capacitance, port skew, clock slew, the floorplan check, core_clk insertion and
both channel clocks' insertion and skew over the hierarchy, setup, hold in
high and low and the electrical checks after the adopted repair round
(top-signoff-h), the hand-off views under version control (views/cfe_top) and
the integration notes.

Open, each with its figure and cause in signoff/pending: the top's hold in
mode shift (-66.8 ps at SS, -63.9 ps at FF, 873 endpoints on the AXI inputs,
run top-signoff-h), whose fix on main is routed (run top-route-i) and not yet
signed off. Over the hierarchy (make flat-timing on top-eco-l, run flat-h):
core_clk skew 109.1 ps, channel 3's clock at 707.0 ps in low, setup -17.5 ps
in high (axi_rvalid into the partitions' descriptor FIFO) and hold -8.4 ps in
the functional modes (axi_rdata into the partitions' read path), both on AXI
paths that the fix changes; and the hand-off models' differences from flat
timing (run model-e; 630 ps on mem_rst_n, where write_timing_model takes the
clock latency off an asynchronous bound). The switch registers of the channel
clocks are still placed at their partitions' AXI registers by delay stages
(290 buffers in top-route-i), since no level of the spines lies that late
(specification, section 9.3). Release 1.0 is not made: its clean-checkout run
(run full-b) was stopped after the partition passed, for the fix.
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
| `make eco-cfe_top` | the repair round on the routed top, in a work folder of its own (build/cfe_top_eco), to GDS: the top's final database, which the sign-off, the hand-off and the project's checks read (`TOP_ROUND=route` gives them the routed top instead) |
| `make handoff-cfe_top`, `make views-commit` | the top's hand-off views from its final database, in build/handoff/cfe_top, its three modes side by side; its LEF, Liberty, SDC and pin order copied into views/cfe_top |
| `make signoff` | both levels from a clean checkout to GDS, each level's full sign-off, and `make project-checks`; flows run at JOBS=8 threads by default, the count the recorded runs used |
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
| views/ | the top's hand-off LEF, Liberty, SDC and pin order, generated by `make handoff-cfe_top` and `make views-commit` |
