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

![Placed top level](doc/images/cfe_top_placed.png)

The placed top (664.4 x 205.2 um): eight partitions in the south row, all twelve
SRAMs upright in the north row, the logic band between them. Units are coloured;
the picture is from placement with a development abstract of the partition.

## Status

The design is **not signed off**. RTL, testbenches, models and constraints are
complete at full size, and both levels are placed. Routing, clock trees, GDS and the
full sign-off runs are open. Figures below come from commit `a0c559b` onward as
named in `runs/runs.csv`; the bench figures are from the current commit.

| Target (specification) | Goal | Measured | Source |
| --- | --- | --- | --- |
| Core clock, placed, slow corner, partition | WNS >= -50 ps | core_clk +146.0 ps, mem_hi_clk +17.2 ps, mem_lo_clk +537.2 ps | run fc-place-128b |
| Core clock, placed, slow corner, top | WNS >= -50 ps | -267.3 ps (high), -337.6 ps (low), before repair | run top-place-1 (open) |
| Tile rate, sustained workload | >= 95% | 99.25% | bench, run workload |
| Score interval | <= 4.0 cycles | 4.0 | bench, run score |
| Full rate up to 4 x TRACKER_ENTRIES latency | 511 cycles at 128 entries | 100% at 511, 99.83% at 512 | partition bench |
| Code to AR valid (15 core + 6 channel cycles, plus the code register) | <= 22 ns at high rate | 18.63 ns | bench, run latency |
| Partition utilization at start | 58% | 56.4% | run fc-place-128b |
| Channels between partitions | <= 12 um | 11.77 um | top floorplan |
| SLVT share | <= 25% of cells | partition 14.7%, top 20.8% | placement runs |
| Cells, partition (ceiling 40,000) | 20,000 planned | 16,417 synthesis, 16,102 placed | run fc-place-128b |
| Cells, top (ceiling 36,000; size check 1.5x) | 18,000 planned | 43,337 synthesis, 51,147 placed | run top-place-1 |
| Set-point switching test | 100 per partition, no loss, no pulse < 0.5 ns | 2,846 switches, no loss, shortest pulse 0.500 ns | `make switching` (RTL) |
| Skew, insertion, IR drop, DRC, LVS | see the specification | not yet measured | open |

## Closed and open

Closed: the specification and interface (doc/), the design review table, two
Murphi models (`make model`), the Python reference model, full-size RTL of both
levels, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
four-state run, scan shift through both partition chains, the switching test, and
both levels through placement with `signoff --early` passing on the partition.

Open: timing repair of the top (the table staging and code-layer paths are being
registered), clock trees, routing, GDS, hand-off views and the full sign-off at both
levels. `signoff/pending` lists every known miss with its figure.

## Use

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing checks (`make ci`): bench, mutants, partition flow through global placement with its checks, `signoff --early` on both levels |
| `make bench`, `make mutants`, `make coverage` | the sign-off command's function checks at both levels |
| `make model` | the Murphi models (rumur), outside CI |
| `make place-fetch_channel`, `make place-cfe_top` | each level through detailed placement |
| `make four-state`, `make scan-shift`, `make switching` | the project's own simulations; each has a `-fault` target that shows it fails on a bad input |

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
