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
top-eco-u), made by `make top-picture PARTITION_VIEWS=$PWD/build/fetch_channel_be/views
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

The layout and sign-off figures below are of the RTL before the wait
register (commit 8d68e77). The top's layout of the present RTL is in
progress and not signed off: it is routed (top-route-o) and repaired twice
(top-eco-v, top-eco-w), and the third round that the timing sign-off of the
first (top-signoff-q) called for ended with a segmentation fault in its
setup repair (top-eco-x), leaving -15.4 ps of setup, one clock pin's slew
and one shift hold path open (record cfe_top: closure on the designed clock, section Runs top-route-o
to top-eco-x). The sign-off of the present RTL is that of the function
checks (bench, coverage and mutants at the top). The flow files now hold
the three rounds for the present RTL's layout (`make eco-cfe_top`); the
layout below was made by those of commit 408c85f, with four rounds. The top
was laid out on RTL 8d68e77 in the work build, with the steps of `make signoff` run one by one:
the partition rebuilt from its unchanged configuration (run fc-route-k, the
figures of fc-route-j), `make route-cfe_top` (top-route-n), the four repair
rounds of `make eco-cfe_top` (top-eco-r, top-eco-s, top-eco-t, top-eco-u),
the hand-off views and the sign-off of both levels. The flow files that made
the last two rounds are those of commit 408c85f. Every figure below comes
from those runs unless it names another. This layout has not yet been rebuilt
by `make signoff` on a clean checkout.

The partition gives **SIGNOFF PASS** (28 checks, record equal). The top gives
**SIGNOFF PASS** (run top-signoff-p, 30 checks passed, with --record). The
thinnest figure is hold at FF in shift, +1.4 ps on scan_in[1] into channel
0's scan input. The design is still **not signed off as a whole**: over the
hierarchy (`make flat-timing`, run flat-p) core_clk's skew (128.3 ps against
100) and setup in high (-24.8 ps on axi_rvalid into the partitions'
trackers) miss, while hold is met in every mode (+8.0 ps at the fast corner)
and the insertion of core_clk (594.6 ps) and of every channel clock (at most
689.4 ps) meets its target. The hand-off models differ from flat timing by
more than the 10 ps allowed (`make model-compare`, run model-i). A channel
keeps full rate up to a read latency of 511 channel cycles, one short of the
target of 4 x TRACKER_ENTRIES. An engine that offers each code exactly 4
cycles after its previous handshake gets one layer every 5 cycles on layers of
0 or 1 cluster on that RTL (design review row P2, mended in the present
RTL). Each of the others is in signoff/pending with its cause. The switching test, scan shift through all
20 chains, the four-state run and the floorplan check pass on this layout
(run checks-o).

**Release 1.0 is commit e2fe038** (run full-e): `make signoff` on a clean
checkout of it and `signoff run --release` gave SIGNOFF PASS at both levels
with the previous scorer, and its flat timing and model comparison missed as
recorded in runs/cfe_top_closure.rst. It contains the two scorer faults
above.

The final database of that layout comes from four repair rounds on the
routed top (`make eco-cfe_top` as of commit 408c85f). The first (top-eco-r) edits the clock (two further
delay stages in front of each switch's source-clock registers for
mem_hi_clk's port skew, a clock buffer of their own for register loads far
from their leaf driver for the clock slew) and repairs slew, setup and hold,
in mode high and in a hold session in mode low. The second round (top-eco-s)
times the first round's routed database on its own extraction and repairs the
hold endpoints left. The third (top-eco-t) clears the four items that the
second round's sign-off missed: it resizes one broadcast buffer, gives the one
register clock load beyond 60 um of its leaf driver a buffer of its own, puts
a further delay stage in front of the 35 input_code registers that stood
earliest against core_clk's mean, and repairs hold in a session in mode
shift. The fourth (top-eco-u) is the second again, on the third round's
routed database: two hold buffers on the scan path into the register that the
third round's leaf buffer clocks later.

| Target (specification) | Goal | Measured | Source |
| --- | --- | --- | --- |
| Partition setup, slow corner, routed | >= 0 | +18.3 ps (high), +51.0 ps (low), +723.6 ps (shift) | fc-route-k |
| Partition hold, fast corner, routed | >= 0 | +8.0 ps in every mode, with the AXI inputs held 85 and 90 ps early in shift | fc-route-k |
| Partition static IR drop | <= 1.0% | 0.36% | fc-route-k |
| Partition DRC, LVS, overflow | 0 | 0, 0, 0 | fc-route-k |
| Partition insertion (mean arrival, slow) | within budget | core_clk 186 ps (fc-route-b), channel clock 231.2 ps (fc-route-j) | fc-route-b, fc-route-j |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, record equal | fc-route-k |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, record written | top-signoff-p |
| Top setup, routed | >= 0 | SS +8.7 ps (high and low), TT +158.5 ps, FF +210.6 ps; shift +556.5 ps at SS | top-signoff-p |
| Top hold, routed | >= 0 | SS +23.6 ps, TT +18.3 ps, FF +9.3 ps in high and low; shift +11.0, +7.4 and +1.4 ps (FF: scan_in[1] into channel 0) | top-signoff-p |
| Top global route overflow, router violations | 0 | 0, 0 | top-route-n, top-eco-u |
| Top DRC | 0 beyond the stock classes | 0 (138,512 stock markers) | top-signoff-p |
| Top LVS | clean | clean | top-signoff-p |
| Top static IR drop | <= 2.0% | 0.97% (6.8 mV) on VDD, 0.91% on VSS | top-signoff-p |
| Top power at the workload's activity | - | 208.9 mW (SRAMs taken at 6 mW each) | top-signoff-p |
| Top port registers from the mean | <= 50 ps | core_clk 47.2 ps, mem_hi_clk 26.8 ps at SS; mem_lo_clk 28.3 ps (at most 100) | top-signoff-p |
| Top clock pin slew at TT | <= 60 ps | 42.0 ps | top-signoff-p |
| Top electrical | 0 | 0 over; worst slew 312.0 ps at SS (at most 320) | top-signoff-p |
| core_clk over the hierarchy (slow) | insertion <= 600 ps, skew <= 100 ps | insertion 594.6 ps, skew 128.3 ps (miss) | flat-p, `make flat-timing` |
| Channel clocks over the hierarchy (slow) | latest <= 700 ps, skew <= 80 ps | latest 671.8 to 689.4 ps, skew 68.6 to 70.2 ps | flat-p, `make flat-timing` |
| Flat timing over the hierarchy, routed | >= 0 | setup -24.8 ps (high, slow, 158 endpoints, axi_rvalid into the partitions' trackers, miss), +8.7 ps (low), +353.7 ps (shift); hold +8.0 ps at fast in every mode | flat-p, `make flat-timing` |
| Hand-off models against flat timing | within 10 ps | up to 42.1 ps setup and 88.5 ps hold in the functional modes, 89.7 ps setup and 90.2 ps hold in shift, 417.3 to 626.1 ps on mem_rst_n (misses): a model's arc holds one value, between the nominal and the late path, so hold read from it is optimistic, and the asynchronous bound is referred to the internal clock | model-i (the figures of model-h), `make model-compare` |
| Tile rate, sustained workload | >= 95% | 99.25% | bench, top-signoff-p |
| Score interval | <= 4.0 cycles | 4.0; across layers 4.00, 4.00, 8.00 and 12.00 cycles a layer of 0 to 3 clusters; with codes offered 4 cycles after the last handshake, 4.00 cycles a layer of 0 or 1 cluster (5.00 on the RTL before the wait register) | bench runs score, short_layers and paced_codes (record Scorer pacing at layer boundaries, section 4) |
| Full rate up to a read latency of 4 x TRACKER_ENTRIES channel cycles | 512 cycles at 128 entries | 511 cycles (miss): 100% at 511, 99.833% of cycles carry a beat at 512. ARVALID is registered and cannot be withdrawn, so an entry freed at a first beat reaches an AR handshake one cycle later | partition bench run full_rate |
| Code to AR valid (17 core + 6 channel cycles) | <= 23 ns at high rate | 20.63 ns at the high rate; the bench's figure of 24.96 ns is its worst probe at the low rate (bound 29 ns), and every probe passed its own rate's bound | bench run latency, top-signoff-p |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | top-signoff-p, fc-route-k, runs/coverage.rst |
| Mutants killed | - | partition 27 of 30 and 17 of 20, top 26 of 30 and 20 of 20 (86.7%, control 100%) | top-signoff-p, runs/mutants.rst |
| Channels between partitions | <= 12 um | 11.772 um | floorplan check, checks-o |
| Floorplan check | pass | both levels pass every item (partition start utilization 55.6% of 4,589 um2, target 55 to 61%); planted pin_order, orientation and gap faults caught | checks-o |
| SLVT share | <= 25% of cells | partition 10.9% of 21,209 (fc-route-j); top 16.6% of 75,680 | fc-route-j, checks-o |
| Cells, top own logic (size check at 54,000) | - | 48,576 synthesis, 45,579 logic cells, 75,680 placed | top-signoff-p |
| Top cell area | - | 10,191.0 um2 (utilisation 59.0%) | top-signoff-p |
| Set-point switching test | 100 per partition, no loss, no pulse < 0.5 ns | 2,840 switches, no loss, shortest pulse 0.500 ns, on RTL (checks-n) and on the netlists of top-eco-u (checks-o) and of the earlier top layouts | `make switching`, `make switching-netlist`, checks-n, checks-o |
| Scan shift | every chain | all 20 chains (46,256 flops, 3,876 shift cycles) on top-eco-u's netlists (1,829 s); the partition's two chains, also with its 48 off-chain flops held at X; planted cut, swap and unknown faults caught | `make scan-checks`, checks-o |
| Four-state run | no unknown control output after reset | pass at both levels, with core_rst_n held 50 ns beside apb_rst_n; planted reset faults caught | checks-o |

## Closed and open

Closed: the specification and interface (doc/), the design review with its
rounds on the plan, the later changes, the clock plan and the scorer's
layer-boundary repair (K1 to K7, N1 to N8, P1) and its wait register for paced codes (P2, in RTL and function checks), two Murphi models (`make
model`), the Python reference model, full-size RTL of both levels, the
function checks at both levels (bench, coverage, mutants, gatesim, rtl,
equivalence), the four-state run, the switching test on RTL and on the routed
netlists, scan shift through all 20 chains, flat timing of the hierarchy and
the model comparison (scripts with planted faults), the partition's full
sign-off, release 1.0 with --release at both levels (run full-e), and on the
present layout the top's full sign-off (SIGNOFF PASS, run top-signoff-p),
hold over the hierarchy in every mode, both insertion targets over the
hierarchy and the channel clocks' skew; the floorplan check at both levels;
the hand-off views under version control (views/cfe_top, from top-eco-u) and
the integration notes.

Open, each with its figure and cause in signoff/pending. Over the hierarchy
(`make flat-timing`, run flat-p): core_clk skew 128.3 ps, and setup -24.8 ps
in high on axi_rvalid into the partitions' trackers (the path that carries
the partition's hold padding for shift, timed from a reference pin with no
reconvergence credit). The hand-off models differ from flat timing by up to
88.5 ps in hold, optimistic: a Liberty arc holds one value, and
write_timing_model's lies between the nominal and the late path (run
model-i); the top's sign-off reads the partition's views the same way, and
flat timing, which reads the partition's netlist, meets hold in every mode.
The top's hold at FF in shift passes by 1.4 ps only (scan_in[1] into channel
0), with no margin for a change of extraction. Full rate holds up to a read latency of 511 channel cycles at 128
tracker entries, one short of 4 x TRACKER_ENTRIES, because the registered
ARVALID gives a release delay of one cycle (partition bench run full_rate).
The present RTL, with the scorer's wait register, has not yet been laid
out, signed off as a layout or run through gate-level simulation and
equivalence; every layout figure is of the RTL before it (8d68e77). The switch registers of the channel clocks are still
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
| `make eco-cfe_top` | the three repair rounds on the routed top, each in a work folder of its own (build/cfe_top_eco, then build/cfe_top_eco2 and build/cfe_top_eco3, each from the round before's routed database; `make eco2-cfe_top` and `make eco3-cfe_top` run one alone), to GDS: the third gives the top's final database, which the sign-off, the hand-off and the project's checks read (`TOP_ROUND=eco2`, `eco` or `route` gives them an earlier round's or the routed top instead). The third round's settings are those for the present RTL's layout, and its session has not yet completed (run top-eco-x) |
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
