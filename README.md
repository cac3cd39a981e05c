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

The routed top on the present RTL (677.8 x 213.8 um, the final database of run
top-eco-z), made by `make top-picture PARTITION_VIEWS=$PWD/build/fetch_channel_be/views
PICTURE_ODB=build/cfe_top_eco4/results/asap7/cfe_top/base/6_final.odb
PICTURE_PNG=doc/images/cfe_top_routed.png`: eight partitions in the south row,
all twelve SRAMs upright in the north row, the logic band between them, cells
coloured by unit. The clock distribution is in doc/images/cfe_top_clock.png
(`make clock-picture`: trunk red, channel spines blue, regional gates' trees
orange, other tree nets green, run top-route-b), the top after its clock trees
in doc/images/cfe_top_cts.png, the placed top in doc/images/cfe_top_placed.png
and the placed partition in doc/images/fetch_channel_placed.png.

## Status

The present RTL mends two faults of the scorer at the boundary between layers
that release 1.0 has: the last cluster of a layer was scored with a corrupted
sum when the next code followed at once, and layers of one and two clusters
took 6 and 9 core cycles instead of 4 and 8 (record Scorer pacing at layer
boundaries in runs/). The bench runs last_cluster and short_layers fail on
release 1.0's RTL and pass on this one. The present RTL also puts a wait
register between the scorer's input and code registers, so that an engine
that offers each code exactly 4 cycles after its previous handshake gets one
layer every 4.00 cycles on layers of 0 or 1 cluster (5.00 before; design
review row P2, bench test paced_codes, which fails on the RTL before it).

The top was laid out on the present RTL (commit 2a4a9ea) in the work build,
with the steps of `make signoff` run one by one: the partition rebuilt from
its unchanged configuration (run fc-route-k, the figures of fc-route-j),
`make route-cfe_top` (top-route-o), the four repair rounds of `make
eco-cfe_top` (top-eco-v, top-eco-w, top-eco-y, top-eco-z), the hand-off
views and the sign-off of both levels. The flow files that made the last two
rounds are those of commit 15d78c0. Every figure below comes from those runs
unless it names another. This layout has not yet been rebuilt by `make
signoff` on a clean checkout.

The partition gives **SIGNOFF PASS** (28 checks, record equal). The top gives
**SIGNOFF PASS** (run top-signoff-s, 30 checks passed, with --record). The
thinnest figures are setup at SS, +3.0 ps (u_tile_buffer/table_upper into
the read table's register q[181]), and hold at FF in shift, +5.8 ps
(apb_pwdata[15] into the APB bridge). The design is still **not signed off as a
whole**: over the hierarchy (`make flat-timing`, run flat-q) core_clk's skew
(136.4 ps against 100), the insertion of six channel clocks (700.6 to 707.5
ps against 700) and setup (-34.7 ps in high on axi_rvalid into the
partitions' trackers, -25.3 ps in high and low on core_clk into the beat
FIFO of channels 7 and 6) miss, while hold is met in every mode (+8.0 ps at
the fast corner) and the insertion of core_clk (585.7 ps) meets its target.
The hand-off models differ from flat timing by more than the 10 ps allowed
(`make model-compare`, run model-j). A channel keeps full rate up to a read
latency of 511 channel cycles, one short of the target of 4 x
TRACKER_ENTRIES. Each of these is in signoff/pending with its cause. The
switching test, scan shift through all 20 chains, the four-state run and the
floorplan check pass on this layout (run checks-p).

**Release 1.0 is commit e2fe038** (run full-e): `make signoff` on a clean
checkout of it and `signoff run --release` gave SIGNOFF PASS at both levels
with the previous scorer, and its flat timing and model comparison missed as
recorded in runs/cfe_top_closure.rst. It contains the two scorer faults
above.

The final database comes from four repair rounds on the routed top (`make
eco-cfe_top`). The first (top-eco-v) edits the clock (two further delay
stages in front of each switch's source-clock registers for mem_hi_clk's
port skew, a clock buffer of their own for register loads far from their
leaf driver for the clock slew) and repairs slew, setup and hold, in mode
high and in a hold session in mode low. The second (top-eco-w) times the
first round's routed database on its own extraction and repairs setup on the
core reset fanout (-40.5 ps in the timing sign-off of the first round,
top-signoff-q). The third (top-eco-y) moves the one code register clock pin
left 59.5 um from its leaf driver onto the first round's leaf buffer beside
it, repairs the setup that the second round left, and repairs hold in a
session in mode shift. The fourth (top-eco-z) repairs setup with a margin of
8 ps, after the sign-off of the third round's top missed by 1.9 ps on two
endpoints (top-signoff-r). The edits that the layout before needed and this one does
not (ECO_RESIZE of one broadcast buffer, ECO_CLOCK_DELAY_NETS on four leaf
nets) stay in flow/cfe_top/eco.tcl; they ran with the Makefile of commit
408c85f (ECO3_ARGS), which made the layout of RTL 8d68e77 (top-eco-u,
top-signoff-p).

| Target (specification) | Goal | Measured | Source |
| --- | --- | --- | --- |
| Partition setup, slow corner, routed | >= 0 | +18.3 ps (high), +51.0 ps (low), +723.6 ps (shift) | fc-route-k |
| Partition hold, fast corner, routed | >= 0 | +8.0 ps in every mode, with the AXI inputs held 85 and 90 ps early in shift | fc-route-k |
| Partition static IR drop | <= 1.0% | 0.36% | fc-route-k |
| Partition DRC, LVS, overflow | 0 | 0, 0, 0 | fc-route-k |
| Partition insertion (mean arrival, slow) | within budget | core_clk 186 ps (fc-route-b), channel clock 231.2 ps (fc-route-j) | fc-route-b, fc-route-j |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, record equal | fc-route-k |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, record written | top-signoff-s |
| Top setup, routed | >= 0 | SS +3.0 ps (high and low, u_tile_buffer/table_upper into the read table), TT +190.7 ps, FF +284.5 ps; shift +536.4 ps at SS | top-signoff-s |
| Top hold, routed | >= 0 | SS +28.2 ps (high), +25.9 ps (low), TT +17.3 ps, FF +11.7 ps in high and low; shift +17.3, +15.2 and +5.8 ps (FF: apb_pwdata[15] into the APB bridge) | top-signoff-s |
| Top global route overflow, router violations | 0 | 0, 0 | top-route-o, top-eco-z |
| Top DRC | 0 beyond the stock classes | 0 (137,585 stock markers) | top-signoff-s |
| Top LVS | clean | clean | top-signoff-s |
| Top static IR drop | <= 2.0% | 0.97% (6.8 mV) on VDD, 0.92% on VSS | top-signoff-s |
| Top power at the workload's activity | - | 209.7 mW (SRAMs taken at 6 mW each) | top-signoff-s |
| Top port registers from the mean | <= 50 ps | core_clk 36.1 ps, mem_hi_clk 35.8 ps at SS; mem_lo_clk 36.5 ps (at most 100) | top-signoff-s |
| Top clock pin slew at TT | <= 60 ps | 43.3 ps | top-signoff-s |
| Top electrical | 0 | 0 over; worst slew 314.1 ps at SS (at most 320) | top-signoff-s |
| core_clk over the hierarchy (slow) | insertion <= 600 ps, skew <= 100 ps | insertion 585.7 ps, skew 136.4 ps (miss) | flat-q, `make flat-timing` |
| Channel clocks over the hierarchy (slow) | latest <= 700 ps, skew <= 80 ps | latest 672.3 to 707.5 ps (channels 2 to 7 over 700 in high or low, miss), skew 67.9 to 70.8 ps | flat-q, `make flat-timing` |
| Flat timing over the hierarchy, routed | >= 0 | setup -34.7 ps (high, slow, 202 endpoints, axi_rvalid into the partitions' trackers, miss), -25.3 ps (low, slow, 2 endpoints, core_clk into the beat FIFO of channels 7 and 6, miss, also in high), +332.7 ps (shift); hold +8.0 ps at fast in every mode | flat-q, `make flat-timing` |
| Hand-off models against flat timing | within 10 ps | up to 43.0 ps setup and 87.8 ps hold in the functional modes, 100.2 ps setup and 89.1 ps hold in shift, 414.6 to 649.0 ps on mem_rst_n (misses): a model's arc holds one value, between the nominal and the late path, so hold read from it is optimistic, and the asynchronous bound is referred to the internal clock | model-j, `make model-compare` |
| Tile rate, sustained workload | >= 95% | 99.25% | bench, top-signoff-s |
| Score interval | <= 4.0 cycles | 4.0; across layers 4.00, 4.00, 8.00 and 12.00 cycles a layer of 0 to 3 clusters; with codes offered 4 cycles after the last handshake, 4.00 cycles a layer of 0 or 1 cluster (5.00 on the RTL before the wait register) | bench runs score, short_layers and paced_codes (record Scorer pacing at layer boundaries, section 4) |
| Full rate up to a read latency of 4 x TRACKER_ENTRIES channel cycles | 512 cycles at 128 entries | 511 cycles (miss): 100% at 511, 99.833% of cycles carry a beat at 512. ARVALID is registered and cannot be withdrawn, so an entry freed at a first beat reaches an AR handshake one cycle later | partition bench run full_rate |
| Code to AR valid (17 core + 6 channel cycles) | <= 23 ns at high rate | 20.63 ns at the high rate; the bench's figure of 24.96 ns is its worst probe at the low rate (bound 29 ns), and every probe passed its own rate's bound | bench run latency, top-signoff-s |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | top-signoff-s, fc-route-k, runs/coverage.rst |
| Mutants killed | - | partition 27 of 30 and 17 of 20, top 26 of 30 and 20 of 20 (86.7%, control 100%) | top-signoff-s, runs/mutants.rst |
| Channels between partitions | <= 12 um | 11.772 um | floorplan check, checks-p |
| Floorplan check | pass | both levels pass every item (partition start utilization 55.6% of 4,589 um2, target 55 to 61%); planted pin_order, orientation and gap faults caught | checks-p |
| SLVT share | <= 25% of cells | partition 10.9% of 21,209 (fc-route-j); top 18.4% of 76,211 | fc-route-j, checks-p |
| Cells, top own logic (size check at 54,000) | - | 49,848 synthesis, 46,713 logic cells, 76,211 placed | top-signoff-s |
| Top cell area | - | 10,437.7 um2 (utilisation 59.2%) | top-signoff-s |
| Set-point switching test | 100 per partition, no loss, no pulse < 0.5 ns | 2,840 switches, no loss, shortest pulse 0.500 ns, on RTL (checks-p) and on the netlists of top-eco-z (checks-p) and of the earlier top layouts | `make switching`, `make switching-netlist`, checks-p |
| Scan shift | every chain | all 20 chains (46,516 flops, 3,876 shift cycles) on top-eco-z's netlists (1,802 s); the partition's two chains, also with its 48 off-chain flops held at X; planted cut, swap and unknown faults caught | `make scan-checks`, checks-p |
| Four-state run | no unknown control output after reset | pass at both levels, with core_rst_n held 50 ns beside apb_rst_n; planted reset faults caught | checks-p |

## Closed and open

Closed: the specification and interface (doc/), the design review with its
rounds on the plan, the later changes, the clock plan and the scorer's
layer-boundary repair (K1 to K7, N1 to N8, P1) and its wait register for paced codes (P2, in RTL, function checks and layout), two Murphi models (`make
model`), the Python reference model, full-size RTL of both levels, the
function checks at both levels (bench, coverage, mutants, gatesim, rtl,
equivalence), the four-state run, the switching test on RTL and on the routed
netlists, scan shift through all 20 chains, flat timing of the hierarchy and
the model comparison (scripts with planted faults), the partition's full
sign-off, release 1.0 with --release at both levels (run full-e), and on the
present layout the top's full sign-off (SIGNOFF PASS, run top-signoff-s),
hold over the hierarchy in every mode, core_clk's insertion over the
hierarchy and the channel clocks' skew; the floorplan check at both levels;
the hand-off views under version control (views/cfe_top, from top-eco-z) and
the integration notes.

Open, each with its figure and cause in signoff/pending. Over the hierarchy
(`make flat-timing`, run flat-q): core_clk skew 136.4 ps; the insertion of
channel clocks 2 to 7, 700.6 to 707.5 ps against 700 (at most 689.4 ps on
the layout before, run flat-p; the cause in the top's tree is not analysed);
setup -34.7 ps in high on axi_rvalid into the partitions' trackers (the path
that carries the partition's hold padding for shift, timed from a reference
pin with no reconvergence credit), and -25.3 ps in high and low on core_clk
into the beat FIFO of channels 7 and 6, which the partition's own sign-off
meets. The hand-off models differ from flat timing by up to 87.8 ps in hold,
optimistic: a Liberty arc holds one value, and write_timing_model's lies
between the nominal and the late path (run model-j); the top's sign-off reads
the partition's views the same way, and flat timing, which reads the
partition's netlist, meets hold in every mode. The top's setup at SS passes by 3.0 ps only, with little margin for a
change of extraction. Full rate holds up
to a read latency of 511 channel cycles at 128 tracker entries, one short of
4 x TRACKER_ENTRIES, because the registered ARVALID gives a release delay of
one cycle (partition bench run full_rate). The switch registers of the channel clocks are still
placed at their partitions' AXI registers by delay stages, since no level of
the spines lies that late (specification, section 9.3). The core_clk items
have had three attempts at the tree stage after the designed distribution on
release 1.0's RTL: the root balance (top-cts-i, top-cts-j), the balance judged
through the gates (top-cts-k) and measured before its edits (top-cts-l, 118.6
ps of skew at the tree stage and 130.8 ps at global route). None is routed.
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
| `make eco-cfe_top` | the four repair rounds on the routed top, each in a work folder of its own (build/cfe_top_eco, then build/cfe_top_eco2 to build/cfe_top_eco4, each from the round before's routed database; `make eco2-cfe_top`, `make eco3-cfe_top` and `make eco4-cfe_top` run one alone), to GDS: the fourth gives the top's final database, which the sign-off, the hand-off and the project's checks read (`TOP_ROUND=eco3`, `eco2`, `eco` or `route` gives them an earlier round's or the routed top instead) |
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
