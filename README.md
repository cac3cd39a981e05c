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

The routed top after its repair round (677.8 x 213.8 um, run top-eco-p, made by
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
SIGNOFF PASS on run fc-route-j, recorded in runs/signoff.csv, and on its
rebuild from a clean clone of commit fce4001 (run full-c: 28 checks passed,
the record equal). The top `cfe_top` is **not signed off**: its full
sign-off on the final database, top-signoff-k, gives SIGNOFF OPEN with one
class open, hold at FF: -4.4 ps on one scan path between two scorer
registers (u_scorer/gen_group[3].gen_lane[1] select_new into gen_lane[2]
select_active), in high, low and shift alike, on its pending row. Every
other check passed (29), among them setup in every mode and corner (+5.9 ps
at SS), hold at SS and TT, the clocks (port skew and clock slew), the
electrical checks, DRC, LVS, IR drop and mutants.

The shift hold on the AXI inputs that the earlier top missed by 66.8 ps
(top-signoff-h) is met: the partition pads its AXI inputs for shift
(fc-route-j), and the top clocks its channel switch registers earlier. Three
repair rounds on the routed top of top-route-i (runs top-eco-n to top-eco-p in
runs/cfe_top_closure.rst) closed what that change opened: a hold session in
mode low for the switches' rate_ack paths (flow/cfe_top/eco_hold.tcl), two
further delay stages in front of each switch's source-clock registers for
mem_hi_clk's port skew (58.4 to 31.6 ps), a clock buffer of their own for
register loads far from their leaf driver for the clock slew (112.0 to 56.9
ps at TT), and larger setup and hold margins. The last hold miss is on a pair
that those leaf buffers put on different clock branches; the round read it at
+15 ps or more on placement estimates of the new clock nets.

The figures below come from main's build on one build folder at 8 threads:
the partition fc-route-j (commit 90345ea's constraints), the routed top
top-route-i (commit b3bce3b's flow) and its repair round top-eco-p (commit
6c0ae45's repair round scripts and settings), whose final database the
sign-off top-signoff-k (`--record`, runs/signoff.csv), the hand-off views
(`make handoff-cfe_top`, `make views-commit`), flat timing (run flat-k), the
model comparison (run model-f) and the project's checks (run checks-k) use.

| Target (specification) | Goal | Measured | Source |
| --- | --- | --- | --- |
| Partition setup, slow corner, routed | >= 0 | +18.3 ps (high), +51.0 ps (low), +723.6 ps (shift) | fc-route-j |
| Partition hold, fast corner, routed | >= 0 | +8.0 ps in every mode, with the AXI inputs held 85 and 90 ps early in shift | fc-route-j |
| Partition static IR drop | <= 1.0% | 0.36% | fc-route-j |
| Partition DRC, LVS, overflow | 0 | 0, 0, 0 | fc-route-j |
| Partition insertion (mean arrival, slow) | within budget | core_clk 186 ps (fc-route-b), channel clock 231.2 ps (fc-route-j) | fc-route-b, fc-route-j |
| Top setup, routed | >= 0 | SS +5.9 ps (high and low), TT +179.3 ps, FF +236.6 ps; shift +566.6 ps at SS | top-signoff-k |
| Top hold, routed | >= 0 | +20.2 ps at SS and +5.6 ps at TT in every mode; -4.4 ps at FF in every mode, one endpoint (a scorer scan path, miss) | top-signoff-k |
| Top global route overflow, router violations | 0 | 0, 0 | top-route-i, top-eco-p |
| Top DRC | 0 beyond the stock classes | 0 (137,347 stock markers) | top-signoff-k |
| Top LVS | clean | clean | top-signoff-k |
| Top static IR drop | <= 2.0% | 0.97% (6.8 mV) | top-signoff-k |
| Top power at the workload's activity | - | 208.5 mW (SRAMs taken at 6 mW each) | top-signoff-k |
| Top port registers from the mean | <= 50 ps | core_clk 47.4 ps, mem_hi_clk 31.6 ps at SS; mem_lo_clk 42.1 ps (at most 100) | top-signoff-k |
| Top clock pin slew at TT | <= 60 ps | 56.9 ps, 0 of 11,204 pins over | top-signoff-k |
| Top electrical | 0 | 0 slew and capacitance pins over in every mode and corner (worst slew 317.8 ps at SS, limit 320) | top-signoff-k |
| core_clk over the hierarchy (slow) | insertion <= 600 ps, skew <= 100 ps | insertion 637.5 ps, skew 158.5 ps (misses) | flat-k, `make flat-timing` |
| Channel clocks over the hierarchy (slow) | latest <= 700 ps, skew <= 80 ps | skew 68.3 to 70.9 ps; latest 690.1 to 699.9 ps and 702.4 to 709.0 ps on channels 1 to 3 in high (miss), 658.6 to 692.0 ps in low | flat-k, `make flat-timing` |
| Flat timing over the hierarchy, routed | >= 0 | setup -25.0 ps (high, slow, 172 endpoints, axi_rvalid into the partitions' trackers), +5.9 ps (low); hold -4.4 ps at fast in high and low (the top's hold miss), in shift -4.3 ps at slow and -28.8 ps at fast (40 endpoints on the partitions' synchronizer first stages) (misses) | flat-k, `make flat-timing` |
| Hand-off models against flat timing | within 10 ps | up to 43.4 ps setup and 88.4 ps hold in the functional modes, 91.0 ps hold in shift, 409.8 to 630.9 ps on mem_rst_n, where the model takes the clock latency off the asynchronous bound; no flat arc on the scan outputs in shift (miss) | model-f on top-eco-p |
| Tile rate, sustained workload | >= 95% | 99.25% | bench, top-signoff-k |
| Score interval | <= 4.0 cycles | 4.0 | bench, top-signoff-k |
| Full rate up to 4 x TRACKER_ENTRIES latency | 511 cycles at 128 entries | 100% at 511, 99.83% at 512 | partition bench |
| Code to AR valid (17 core + 6 channel cycles) | <= 23 ns at high rate | 20.63 ns at the high rate; the bench's figure of 24.96 ns is its worst probe at the low rate (bound 29 ns), and every probe passed its own rate's bound | bench run latency, top-signoff-e |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | top-signoff-k, runs/coverage.rst |
| Mutants killed | - | partition 27 of 30 and 17 of 20, top 26 of 30 and 20 of 20 (86.7%, control 100%) | top-signoff-k, runs/mutants.rst |
| Channels between partitions | <= 12 um | 11.772 um | floorplan check |
| Floorplan check | pass | top: every item passes, planted pin_order, orientation and gap faults caught; partition: start utilization 61.6% of 4,589 um2 against 55 to 61% (miss), every other item passes | checks-k on fc-route-j and top-eco-p |
| SLVT share | <= 25% of cells | partition 10.9% of 21,209; top 18.9% of 74,605 | checks-k on fc-route-j and top-eco-p |
| Cells, top own logic (size check at 54,000) | - | 47,797 synthesis, 74,605 routed | top-signoff-k |
| Top cell area | - | 10,059.6 um2 (utilisation 58.9%) | top-signoff-k |
| Set-point switching test | 100 per partition, no loss, no pulse < 0.5 ns | 2,840 switches, no loss, shortest pulse 0.500 ns, on RTL and on the netlists of top-route-d, top-route-f, top-eco-l and top-eco-p (checks-k) | `make switching`, `make switching-netlist` |
| Scan shift | every chain | all 20 chains (46,120 flops, 3,876 shift cycles) on top-eco-p's netlist with the routed partition of fc-route-j (1,239 s); the partition's two chains on fc-route-j; planted cut and swap faults caught at both levels (checks-k) | `make scan-checks` |
| Four-state run | no unknown control output after reset | pass at both levels; planted reset faults caught | checks-k |

## Closed and open

Closed: the specification and interface (doc/), the design review with its
rounds on the plan, the later changes and the clock plan (K1 to K7, N1 to N8),
two Murphi models (`make model`), the Python reference model, full-size RTL of
both levels, the function checks at both levels (bench, coverage, mutants,
gatesim, rtl, equivalence), the four-state run, the switching test on RTL and
on the routed netlists, scan shift through all 20 chains, flat timing of the
hierarchy and the model comparison (scripts with planted faults), the
partition's full sign-off, and for the top: the designed clock distribution,
routing without violations, DRC, LVS, IR drop, capacitance and slew, port skew
and clock slew, the floorplan check, both channel clocks' skew over the
hierarchy, setup in every mode and corner, hold at SS and TT, the shift hold
on the AXI inputs (top-signoff-k), the hand-off views under version control
(views/cfe_top) and the integration notes.

Open, each with its figure and cause in signoff/pending: the top's hold at FF,
-4.4 ps on one scorer scan path in every mode (top-signoff-k), which the repair
round's clock leaf buffers opened and read at +15 ps on estimates; a further
round on the routed database, timed on its own extraction, is the next step.
Over the hierarchy (`make flat-timing`, run flat-k): core_clk skew 158.5 ps
and insertion 637.5 ps (the tile buffer's row 2 registers land late behind
their root balance buffers and gate), channels 1 to 3 at up to 709.0 ps in
high, setup -25.0 ps in high on axi_rvalid into the partitions' trackers (the
padded path, timed from a reference pin with no reconvergence credit), and
hold on the same scorer path and, in shift, on the partitions' synchronizer
first stages; and the hand-off models' differences from flat timing (run
model-f). The switch registers of the channel clocks are still placed at
their partitions' AXI registers by delay stages (290 buffers in top-route-i,
and 32 more from the repair round), since no level of the spines lies that
late (specification, section 9.3). Release 1.0 is not made: the top does not
sign off, and the clean-checkout run of this session (run full-c) rebuilt the
partition (record equal) and was stopped in the top's route.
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
