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

The routed top of release 1.0 (677.8 x 213.8 um, run full-e, whose netlist and DEF equal
those of run top-eco-q byte for byte), made by
`make top-picture PARTITION_VIEWS=$PWD/build/fetch_channel_be/views
PICTURE_ODB=build/cfe_top_eco2/results/asap7/cfe_top/base/6_final.odb
PICTURE_PNG=doc/images/cfe_top_routed.png`): eight partitions in the south row,
all twelve SRAMs upright in the north row, the logic band between them, cells
coloured by unit. The clock distribution is in doc/images/cfe_top_clock.png
(`make clock-picture`: trunk red, channel spines blue, regional gates' trees
orange, other tree nets green, run top-route-b), the top after its clock trees
in doc/images/cfe_top_cts.png, the placed top in doc/images/cfe_top_placed.png
and the placed partition in doc/images/fetch_channel_placed.png.

## Status

**Release 1.0 is commit e2fe038.** `make signoff JOBS=8` on a clean checkout
of it (run full-e, 4 h 36 min) built both levels to GDS, and `signoff run
--release` on that build gave **SIGNOFF PASS** at `fetch_channel` (28 checks)
and at `cfe_top` (31 checks) in high, low and shift, each level's
record in runs/signoff.csv equal. Its netlists and DEFs are byte for byte those of
the work build's runs fc-route-j, top-route-i, top-eco-p and top-eco-q, so every
figure below is the release run's and the same as those runs' figures. Later
commits add records and two clock-tree options that are off by default and
leave the build unchanged (trials top-cts-k and top-cts-l).

Inside make signoff, the top's own sign-off step gave SIGNOFF FAIL on one
check: the routing check's rule session for one tile was killed by the
kernel's out-of-memory killer, while the top's --release run, started beside
it on the same build, used the memory. The --release run passed that check,
and so did `signoff run --only routing` on the build afterwards (record full-e
in runs/cfe_top_closure.rst).

The design is **not signed off** in the full sense: the sign-off command passes
at both levels, but two of the project's own checks on the release database
still miss, and so does the full-rate latency target, each with its figure and
cause in signoff/pending. Flat timing over the hierarchy (`make flat-timing`)
misses core_clk's skew (158.5 ps) and insertion (637.5 ps), channels 1 to 3's
insertion in high (up to 709.0 ps) and setup in high (-25.0 ps on axi_rvalid
into the partitions' trackers); it meets hold in every mode and corner. The
hand-off models differ from flat timing by more than the 10 ps allowed
(`make model-compare`). A channel keeps full rate up to a read latency of 511
channel cycles, one short of the target of 4 x TRACKER_ENTRIES. The switching
test, scan shift through all 20 chains, the four-state run and the floorplan
check pass on the release database.

The final database comes from two repair rounds on the routed top of
top-route-i (`make eco-cfe_top`). The first (run top-eco-p) edits the clock
(two further delay stages in front of each switch's source-clock registers
for mem_hi_clk's port skew, a clock buffer of their own for register loads
far from their leaf driver for the clock slew) and repairs slew, setup and
hold, in mode high and in a hold session in mode low. The second round (run
top-eco-q) times the first round's routed database on its own extraction and
adds two hold buffers.

| Target (specification) | Goal | Measured | Source |
| --- | --- | --- | --- |
| Partition setup, slow corner, routed | >= 0 | +18.3 ps (high), +51.0 ps (low), +723.6 ps (shift) | full-e |
| Partition hold, fast corner, routed | >= 0 | +8.0 ps in every mode, with the AXI inputs held 85 and 90 ps early in shift | full-e |
| Partition static IR drop | <= 1.0% | 0.36% | full-e |
| Partition DRC, LVS, overflow | 0 | 0, 0, 0 | full-e |
| Partition insertion (mean arrival, slow) | within budget | core_clk 186 ps (fc-route-b), channel clock 231.2 ps (fc-route-j) | fc-route-b, fc-route-j |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 28 checks passed | full-e |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 31 checks passed | full-e |
| Top setup, routed | >= 0 | SS +5.9 ps (high and low), TT +179.3 ps, FF +236.6 ps; shift +566.6 ps at SS | full-e |
| Top hold, routed | >= 0 | SS +20.2 ps, TT +17.9 ps (shift +17.7), FF +6.8 ps (shift +6.1) | full-e |
| Top global route overflow, router violations | 0 | 0, 0 | full-e |
| Top DRC | 0 beyond the stock classes | 0 (137,347 stock markers) | full-e |
| Top LVS | clean | clean | full-e |
| Top static IR drop | <= 2.0% | 0.97% (6.8 mV) on VDD, 0.95% on VSS | full-e |
| Top power at the workload's activity | - | 208.5 mW (SRAMs taken at 6 mW each) | full-e |
| Top port registers from the mean | <= 50 ps | core_clk 47.4 ps, mem_hi_clk 31.6 ps at SS; mem_lo_clk 42.1 ps (at most 100) | full-e |
| Top clock pin slew at TT | <= 60 ps | 56.9 ps, 0 of 11,204 pins over | full-e |
| Top electrical | 0 | 0 slew and capacitance pins over in every mode and corner (worst slew 317.8 ps at SS, limit 320) | full-e |
| core_clk over the hierarchy (slow) | insertion <= 600 ps, skew <= 100 ps | insertion 637.5 ps, skew 158.5 ps (misses) | full-e, `make flat-timing` |
| Channel clocks over the hierarchy (slow) | latest <= 700 ps, skew <= 80 ps | skew 68.3 to 70.9 ps; latest 690.1 to 699.9 ps and 702.4 to 709.0 ps on channels 1 to 3 in high (miss), 658.6 to 692.0 ps in low | full-e, `make flat-timing` |
| Flat timing over the hierarchy, routed | >= 0 | setup -25.0 ps (high, slow, 172 endpoints, axi_rvalid into the partitions' trackers, miss), +5.9 ps (low), +373.7 ps (shift); hold met in every mode and corner: +6.8 ps at fast in high and low, +3.1 ps in shift (the partitions' synchronizer first stages unchecked in shift, on the ground of the scan shift with off-chain flops at X) | full-e, `make flat-timing` |
| Hand-off models against flat timing | within 10 ps | up to 43.4 ps setup and 88.4 ps hold in the functional modes, 99.3 ps setup and 91.0 ps hold in shift, 409.8 to 630.9 ps on mem_rst_n (misses): a model's arc holds one value, between the nominal and the late path, so hold read from it is optimistic, and the asynchronous bound is referred to the internal clock | full-e, `make model-compare` |
| Tile rate, sustained workload | >= 95% | 99.25% | bench, full-e |
| Score interval | <= 4.0 cycles | 4.0 | bench, full-e |
| Full rate up to a read latency of 4 x TRACKER_ENTRIES channel cycles | 512 cycles at 128 entries | 511 cycles (miss): 100% at 511, 99.833% of cycles carry a beat at 512. ARVALID is registered and cannot be withdrawn, so an entry freed at a first beat reaches an AR handshake one cycle later | partition bench run full_rate |
| Code to AR valid (17 core + 6 channel cycles) | <= 23 ns at high rate | 20.63 ns at the high rate; the bench's figure of 24.96 ns is its worst probe at the low rate (bound 29 ns), and every probe passed its own rate's bound | bench run latency, top-signoff-e |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | full-e, runs/coverage.rst |
| Mutants killed | - | partition 27 of 30 and 17 of 20, top 26 of 30 and 20 of 20 (86.7%, control 100%) | full-e, runs/mutants.rst |
| Channels between partitions | <= 12 um | 11.772 um | floorplan check, full-e |
| Floorplan check | pass | both levels pass every item (partition start utilization 55.6% of 4,589 um2, target 55 to 61%); planted pin_order, orientation and gap faults caught | full-e |
| SLVT share | <= 25% of cells | partition 10.9% of 21,209; top 18.9% of 74,607 | full-e |
| Cells, top own logic (size check at 54,000) | - | 47,797 synthesis, 74,607 routed | full-e |
| Top cell area | - | 10,059.7 um2 (utilisation 58.9%) | full-e |
| Set-point switching test | 100 per partition, no loss, no pulse < 0.5 ns | 2,840 switches, no loss, shortest pulse 0.500 ns, on RTL and on the netlists of top-route-d, top-route-f, top-eco-l, top-eco-p and top-eco-q, and of release 1.0 | `make switching`, `make switching-netlist` |
| Scan shift | every chain | all 20 chains (46,120 flops, 3,876 shift cycles) on the release netlists (1,491 s); the partition's two chains, also with its 48 off-chain flops held at X; planted cut, swap and unknown faults caught | `make scan-checks` |
| Four-state run | no unknown control output after reset | pass at both levels; planted reset faults caught | full-e |

## Closed and open

Closed: the specification and interface (doc/), the design review with its
rounds on the plan, the later changes and the clock plan (K1 to K7, N1 to N8),
two Murphi models (`make model`), the Python reference model, full-size RTL of
both levels, the function checks at both levels (bench, coverage, mutants,
gatesim, rtl, equivalence), the four-state run, the switching test on RTL and
on the routed netlists, scan shift through all 20 chains, flat timing of the
hierarchy and the model comparison (scripts with planted faults), the
partition's full sign-off, and the top's full sign-off (top-signoff-l, and
release 1.0 with --release in run full-e): the
designed clock distribution, routing without violations, DRC, LVS, IR drop,
capacitance and slew, port skew and clock slew, setup and hold in every mode
and corner; over the hierarchy, hold in every mode and corner and both channel
clocks' skew (flat-l); the floorplan check at both levels; the hand-off views
under version control (views/cfe_top) and the integration notes.

Open, each with its figure and cause in signoff/pending. Over the hierarchy
(`make flat-timing`, runs flat-l and full-e): core_clk skew 158.5 ps and insertion 637.5
ps (the tile buffer's row 2 registers land late behind two root balance
buffers, chosen by their region's 9 ungated registers), channels 1 to 3 at up to 709.0 ps in high, and setup
-25.0 ps in high on axi_rvalid into the partitions' trackers (the path that
carries the partition's hold padding for shift, timed from a reference pin
with no reconvergence credit). The hand-off models differ from flat timing
by up to 88.4 ps in hold, optimistic: a Liberty arc holds one value, and
write_timing_model's lies between the nominal and the late path (runs model-g and full-e); the top's sign-off
reads the partition's views the same way, and flat timing, which reads the
partition's netlist, meets hold. Full rate holds up to a read latency of 511
channel cycles at 128 tracker entries, one short of 4 x TRACKER_ENTRIES, because
the registered ARVALID gives a release delay of one cycle (partition bench run
full_rate). The switch registers of the channel clocks
are still placed at their partitions' AXI registers by delay stages (290
buffers in top-route-i, and 32 more from the first repair round), since no
level of the spines lies that late (specification, section 9.3). Release 1.0
is made from commit e2fe038 (run full-e), with these items open. The core_clk
items have had three attempts at the tree stage after the designed
distribution: the root balance (top-cts-i, top-cts-j), the balance judged
through the gates (top-cts-k) and measured before its edits (top-cts-l, 118.6
ps of skew at the tree stage and 130.8 ps at global route). None is routed
yet.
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
| `make eco-cfe_top` | the two repair rounds on the routed top, each in a work folder of its own (build/cfe_top_eco, then build/cfe_top_eco2 from the first round's routed database, `make eco2-cfe_top` alone), to GDS: the second gives the top's final database, which the sign-off, the hand-off and the project's checks read (`TOP_ROUND=eco` or `route` gives them the first round's or the routed top instead) |
| `make handoff-cfe_top`, `make views-commit` | the top's hand-off views from its final database, in build/handoff/cfe_top, its three modes side by side; its LEF, Liberty, SDC and pin order copied into views/cfe_top |
| `make signoff` | both levels from a clean checkout to GDS, each level's full sign-off, the project's checks and the model comparison, with independent steps side by side; flows run at JOBS=8 threads by default, the count the recorded runs used |
| `signoff run signoff/fetch_channel.toml` | the partition's full sign-off |
| `signoff run signoff/cfe_top.toml --release --out build/signoff/cfe_top.release` | the release bars at a level, on a finished make signoff (started after it, since both runs side by side exceed 47 GB) |
| `make core-clock-latency` | core_clk's late latency at every top register and partition pin of one top database (LATENCY_ODB, LATENCY_PARASITICS), with skew and latest over the hierarchy |
| `make four-state`, `make scan-shift`, `make scan-shift-unknown`, `make scan-shift-top`, `make switching`, `make switching-netlist`, `make flat-timing`, `make model-compare` | the project's own checks; each has a `-fault` target that shows it fails on a bad input (`make project-checks` runs them all but the model comparison, `make scan-checks` the scan shifts) |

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
