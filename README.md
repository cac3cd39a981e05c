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
top-eco-s), made by `make top-picture PARTITION_VIEWS=$PWD/build/fetch_channel_be/views
PICTURE_ODB=build/cfe_top_eco2/results/asap7/cfe_top/base/6_final.odb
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
release 1.0's RTL and pass on this one.

The top was laid out again on this RTL (commit 8d68e77, whose RTL is this
commit's) in the work build, with the steps of `make signoff` run one by one:
the partition rebuilt from its unchanged configuration (run fc-route-k, the
figures of fc-route-j), `make route-cfe_top` (top-route-n), the two repair
rounds of `make eco-cfe_top` (top-eco-r, top-eco-s), the hand-off views and
the sign-off of both levels. Every figure below comes from those runs unless
it names another. This layout has not yet been rebuilt by `make signoff` on a
clean checkout.

The partition gives **SIGNOFF PASS** (28 checks, record equal). The top gives
**SIGNOFF FAIL** in run top-signoff-n, with 27 checks passed and four small
misses, each in signoff/pending with its figure, so that a run with the
present pending list reads SIGNOFF OPEN: one pin's slew at SS (324.6 ps
against 320, a BUFx2 on the desc_addr[20] broadcast), hold at FF in shift
(-9.5 ps on scan_in[1] into channel 0's scan input), core_clk's port skew at
SS (50.2 ps against 50, 2 of 1,545 port registers) and one clock pin's slew
at TT (74.5 ps against 60). A third repair round on this database is the next
step. The design is therefore **not signed off**.

Over the hierarchy (`make flat-timing`, run flat-n) this layout meets the
insertion targets of core_clk (594.6 ps) and of every channel clock (at most
689.4 ps), which release 1.0 missed. core_clk's skew (128.3 ps), setup in
high (-24.8 ps on axi_rvalid into the partitions' trackers) and hold in shift
at the fast corner (-1.9 ps, the scan_in[1] path above) still miss. The
hand-off models differ from flat timing by more than the 10 ps allowed (`make
model-compare`, run model-h). A channel keeps full rate up to a read latency
of 511 channel cycles, one short of the target of 4 x TRACKER_ENTRIES. The
switching test, scan shift through all 20 chains, the four-state run and the
floorplan check pass on this layout.

**Release 1.0 is commit e2fe038** (run full-e): `make signoff` on a clean
checkout of it and `signoff run --release` gave SIGNOFF PASS at both levels
with the previous scorer, and its flat timing and model comparison missed as
recorded in runs/cfe_top_closure.rst. It contains the two scorer faults
above.

The final database comes from two repair rounds on the routed top
(`make eco-cfe_top`). The first (top-eco-r) edits the clock (two further
delay stages in front of each switch's source-clock registers for
mem_hi_clk's port skew, a clock buffer of their own for register loads far
from their leaf driver for the clock slew) and repairs slew, setup and hold,
in mode high and in a hold session in mode low. The second round (top-eco-s)
times the first round's routed database on its own extraction and repairs the
hold endpoints left.

| Target (specification) | Goal | Measured | Source |
| --- | --- | --- | --- |
| Partition setup, slow corner, routed | >= 0 | +18.3 ps (high), +51.0 ps (low), +723.6 ps (shift) | fc-route-k |
| Partition hold, fast corner, routed | >= 0 | +8.0 ps in every mode, with the AXI inputs held 85 and 90 ps early in shift | fc-route-k |
| Partition static IR drop | <= 1.0% | 0.36% | fc-route-k |
| Partition DRC, LVS, overflow | 0 | 0, 0, 0 | fc-route-k |
| Partition insertion (mean arrival, slow) | within budget | core_clk 186 ps (fc-route-b), channel clock 231.2 ps (fc-route-j) | fc-route-b, fc-route-j |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, record equal | fc-route-k |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks passed, four items over (below), each pending | top-signoff-n |
| Top setup, routed | >= 0 | SS +8.7 ps (high and low), TT +157.1 ps, FF +211.9 ps; shift +555.9 ps at SS | top-signoff-n |
| Top hold, routed | >= 0 | SS +23.6 ps, TT +16.3 ps, FF +7.3 ps in high and low; shift +10.2, +6.9 and -9.5 ps (miss, scan_in[1] into channel 0) | top-signoff-n |
| Top global route overflow, router violations | 0 | 0, 0 | top-route-n, top-eco-s |
| Top DRC | 0 beyond the stock classes | 0 (138,510 stock markers) | top-signoff-n |
| Top LVS | clean | clean | top-signoff-n |
| Top static IR drop | <= 2.0% | 0.97% (6.8 mV) on VDD, 0.91% on VSS | top-signoff-n |
| Top power at the workload's activity | - | 208.9 mW (SRAMs taken at 6 mW each) | top-signoff-n |
| Top port registers from the mean | <= 50 ps | core_clk 50.2 ps (miss, 2 of 1,545), mem_hi_clk 26.8 ps at SS; mem_lo_clk 28.4 ps (at most 100) | top-signoff-n |
| Top clock pin slew at TT | <= 60 ps | 74.5 ps at one pin (miss, 1 of 11,340) | top-signoff-n |
| Top electrical | 0 | slew: one pin at SS, 324.6 ps against 320 (miss); capacitance 0 over | top-signoff-n |
| core_clk over the hierarchy (slow) | insertion <= 600 ps, skew <= 100 ps | insertion 594.6 ps, skew 128.3 ps (miss) | flat-n, `make flat-timing` |
| Channel clocks over the hierarchy (slow) | latest <= 700 ps, skew <= 80 ps | latest 671.8 to 689.4 ps, skew 68.6 to 70.2 ps | flat-n, `make flat-timing` |
| Flat timing over the hierarchy, routed | >= 0 | setup -24.8 ps (high, slow, 158 endpoints, axi_rvalid into the partitions' trackers, miss), +8.7 ps (low), +353.1 ps (shift); hold +7.3 ps at fast in high and low, -1.9 ps in shift at fast (miss, one endpoint) | flat-n, `make flat-timing` |
| Hand-off models against flat timing | within 10 ps | up to 42.1 ps setup and 88.5 ps hold in the functional modes, 89.7 ps setup and 90.2 ps hold in shift, 417.3 to 626.1 ps on mem_rst_n (misses): a model's arc holds one value, between the nominal and the late path, so hold read from it is optimistic, and the asynchronous bound is referred to the internal clock | model-h, `make model-compare` |
| Tile rate, sustained workload | >= 95% | 99.25% | bench, top-signoff-n |
| Score interval | <= 4.0 cycles | 4.0; across layers 4.00, 4.00, 8.00 and 12.00 cycles a layer of 0 to 3 clusters | bench runs score and short_layers |
| Full rate up to a read latency of 4 x TRACKER_ENTRIES channel cycles | 512 cycles at 128 entries | 511 cycles (miss): 100% at 511, 99.833% of cycles carry a beat at 512. ARVALID is registered and cannot be withdrawn, so an entry freed at a first beat reaches an AR handshake one cycle later | partition bench run full_rate |
| Code to AR valid (17 core + 6 channel cycles) | <= 23 ns at high rate | 20.63 ns at the high rate; the bench's figure of 24.96 ns is its worst probe at the low rate (bound 29 ns), and every probe passed its own rate's bound | bench run latency, top-signoff-n |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | top-signoff-n, fc-route-k, runs/coverage.rst |
| Mutants killed | - | partition 27 of 30 and 17 of 20, top 26 of 30 and 20 of 20 (86.7%, control 100%) | top-signoff-n, runs/mutants.rst |
| Channels between partitions | <= 12 um | 11.772 um | floorplan check, checks-n |
| Floorplan check | pass | both levels pass every item (partition start utilization 55.6% of 4,589 um2, target 55 to 61%); planted pin_order, orientation and gap faults caught | checks-n |
| SLVT share | <= 25% of cells | partition 10.9% of 21,209 (fc-route-j); top 18.9% of 74,607 (full-e), not read again for top-eco-s | fc-route-j, full-e |
| Cells, top own logic (size check at 54,000) | - | 48,576 synthesis, 45,579 logic cells, 75,670 placed | top-signoff-n |
| Top cell area | - | 10,189.3 um2 (utilisation 59.0%) | top-signoff-n |
| Set-point switching test | 100 per partition, no loss, no pulse < 0.5 ns | 2,840 switches, no loss, shortest pulse 0.500 ns, on RTL and on the netlists of top-eco-s and of the earlier top layouts | `make switching`, `make switching-netlist`, checks-n |
| Scan shift | every chain | all 20 chains (46,256 flops, 3,876 shift cycles) on top-eco-s's netlists (1,763 s); the partition's two chains, also with its 48 off-chain flops held at X; planted cut, swap and unknown faults caught | `make scan-checks`, checks-n |
| Four-state run | no unknown control output after reset | pass at both levels, with core_rst_n held 50 ns beside apb_rst_n; planted reset faults caught | checks-n |

## Closed and open

Closed: the specification and interface (doc/), the design review with its
rounds on the plan, the later changes, the clock plan and the scorer's
layer-boundary repair (K1 to K7, N1 to N8, P1), two Murphi models (`make
model`), the Python reference model, full-size RTL of both levels, the
function checks at both levels (bench, coverage, mutants, gatesim, rtl,
equivalence), the four-state run, the switching test on RTL and on the routed
netlists, scan shift through all 20 chains, flat timing of the hierarchy and
the model comparison (scripts with planted faults), the partition's full
sign-off, release 1.0 with --release at both levels (run full-e), and on the
present layout the top's routing, DRC, LVS, IR drop, capacitance, setup in
every mode and corner, hold in high and low, both insertion targets over the
hierarchy and the channel clocks' skew; the floorplan check at both levels;
the hand-off views under version control (views/cfe_top, from top-eco-s) and
the integration notes.

Open, each with its figure and cause in signoff/pending. The top's sign-off
on the present layout (top-signoff-n): one pin's slew at SS, hold at FF in
shift on scan_in[1], core_clk's port skew (50.2 ps) and one clock pin's slew
at TT, left for a third repair round. Over the hierarchy (`make flat-timing`,
run flat-n): core_clk skew 128.3 ps, setup -24.8 ps in high on axi_rvalid
into the partitions' trackers (the path that carries the partition's hold
padding for shift, timed from a reference pin with no reconvergence credit)
and hold -1.9 ps in shift at the fast corner. The hand-off models differ from
flat timing by up to 88.5 ps in hold, optimistic: a Liberty arc holds one
value, and write_timing_model's lies between the nominal and the late path
(run model-h); the top's sign-off reads the partition's views the same way,
and flat timing, which reads the partition's netlist, meets hold in high and
low. Full rate holds up to a read latency of 511 channel cycles at 128
tracker entries, one short of 4 x TRACKER_ENTRIES, because the registered
ARVALID gives a release delay of one cycle (partition bench run full_rate).
An engine that offers each code exactly 4 cycles after its previous
handshake gets one layer every 5 cycles on layers of 0 or 1 cluster, because
code_ready rises only every other cycle while the code register is full
(design review row P2). The switch registers of the channel clocks are still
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
