===============================
Firozabad-CFE specification
===============================

1 Design
========

Firozabad-CFE is the neuron-cluster predictor and fetch engine of an LLM inference
card, built in ASAP7 at a 1.0 GHz core clock. Feed-forward neurons are reordered
offline into co-activating clusters of 16, and only the clusters predicted to be
active are fetched from the card's eight LPDDR5X x16 channels.

A 256-bit activation code (32 INT8 values) arrives from the dense engine with a
layer number. The scorer multiplies it with the predictor row (32 INT8 weights) of
every cluster of that layer, using eight INT8 multiply-accumulates, at one cluster
every 4 core cycles. The selector keeps the clusters whose score reaches the
layer's threshold, in cluster order, until the layer's budget is used, and
broadcasts one descriptor per selected cluster to all eight fetch channels. Each
channel fetches its 4 KiB stripe of the cluster as 64 bursts of 64 bytes on its
AXI4 read port and writes it as 128 tile words of 256 bits into its tile buffer
pair. When all eight stripes of a cluster are written, the tile (256 rows of 1,024
bits, 32 KiB) leaves on the tile port at one row per core cycle, and the cluster's
reorder-map entry leaves on the position port with the first row. A layer-end
marker closes every layer. The ports, registers and behaviour at the ports are
fixed by the Firozabad-CFE interface and register reference, which this document
does not repeat.

The sizes that the rest of the design rests on are listed below.

=============================  ===========================================================
Item                           Value
=============================  ===========================================================
Clusters in the tables         512 (predictor rows and reorder map, two 256-row SRAMs each)
Resident layers                8, each with threshold, budget, first cluster, count, base
Cluster weight block           32 KiB, 8 stripes of 4 KiB
Stripe                         64 bursts of 4 beats of 16 bytes, 128 tile words
Tile                           256 rows of 1,024 bits, rows of pair k from channels 2k, 2k+1
Tracker entries                TRACKER_ENTRIES = 128 (48 to 128 accepted)
AXI ID                         one per channel, so returns keep issue order
Descriptor FIFO                4 entries, core_clk to ch_clk, Gray pointers
Beat FIFO                      16 entries, ch_clk to core_clk, Gray pointers
Bandwidth                      8 x 16 B per cycle = 128 GB/s at mem_hi_clk, the tile
                               port's 1,024 bits per core cycle
=============================  ===========================================================

2 Units, levels and size
========================

The design has two levels. The partition fetch_channel is hardened once and placed
eight times as u_channel0 to u_channel7, all R0. The top cfe_top holds everything
else. SRAMs sit behind sram_256x256 (the kit macro fakeram7_256x256), clock gates
behind clock_gate and synchronizers behind sync_2ff and reset_sync.

The partition's tracker size was chosen from the first synthesis. At
TRACKER_ENTRIES = 64 the partition counted 13,094 cells (run fc-synth-64), so even
128 entries stay below the planned 20,000 cells, and 128 comes nearest to it. The
top instantiates the partition without override.

The table below gives each unit's planned size and its count after synthesis. The
planned sizes (20,000 cells per partition and 18,000 at the top) were corrected to
the counts, never padded or cut. The top was counted against an earlier abstract
of the partition.

===================  =========  =====================================================  ==========  ===============
Unit                 Level      Content                                                Planned     After synthesis
===================  =========  =====================================================  ==========  ===============
fetch_channel        partition  descriptor queue and FIFO, stripe walker and AR        20,000      16,417
                                issue, tracker, R path, beat FIFO, packer, tile
                                write port, status
scorer               top        code input stage, predictor read, 8 INT8 MACs,         3,000       9,463
                                accumulate
selector             top        threshold and budget, descriptor broadcast, order      1,500       3,891
                                queue, map read
cfe_regs             top        layer registers, table load window, status             4,000 with  10,381
                                                                                       the bridge
tile_buffer,         top        tile pairs, slot table, drain, tile and position       8,500 to    19,602
apb_bridge,                     output pipeline, APB bridge, 8 channel_clock_switch,   10,500      together,
clocking and the                2 root test muxes, reset synchronizers                             not counted
top's glue                                                                                         apart
cfe_top, own logic   top        all of the above at the top                            18,000      43,337
===================  =========  =====================================================  ==========  ===============

With eight partitions the design holds 8 x 16,417 + 43,337 = 174,673 cells after
synthesis, against the requirement's 178,000. The locked cell settings are 40,000
for the partition and 36,000 for the top, and the sign-off size check allows
synthesized cells up to 1.5 times the setting.

Both levels are counted again after placement, as given below.

==========================================  ===========================  ===========================
Count                                       fetch_channel                cfe_top (own logic)
==========================================  ===========================  ===========================
Cells after synthesis                       16,417                       43,337
Flops after synthesis                       4,429                        9,930
Cell area after synthesis                   2,329.8 um2                  not yet measured
Cells after placement                       16,102 (without taps)        51,147, of them 3,097
                                                                         port buffers
Cell area after placement, scan flops       2,629.0 um2                  not yet measured
Hold buffers after placement                none (hold is repaired       none (hold is repaired
                                            after the clock tree)        after the clock tree)
Run                                         fc-place-128b                top-place-1
==========================================  ===========================  ===========================

3 Clocks and modes
==================

All clocks are mutually asynchronous. Setup uncertainty is 3% of each period and
hold uncertainty 8 ps.

============  ======  =============  ======================================================
Clock         Period  Setup / hold   Reaches
============  ======  =============  ======================================================
core_clk      1.0 ns  30 / 8 ps      top logic, 12 SRAMs, core side of each partition
mem_hi_clk    1.0 ns  30 / 8 ps      the eight channel clock switches
mem_lo_clk    2.0 ns  60 / 8 ps      the eight channel clock switches
apb_clk       10 ns   300 / 8 ps     APB bridge
scan_clk      10 ns   300 / 8 ps     every scanned register in shift, through static muxes
============  ======  =============  ======================================================

The modes are high (main), low and shift, all on one layout. In high every switch
passes mem_hi_clk, in low mem_lo_clk, and in shift test_mode = 1 and scan_en = 1 put
scan_clk on every root. Both memory clocks are defined in every mode, because the
switch synchronizers run on them. Case analysis holds only the unused source's ICG
enable at 0, because OpenSTA passes no edge through an ICG whose enable is held at 1.
The flow's SDC leaves scan_en and test_mode free so that shift paths get hold repair,
and the sign-off modes set them by case analysis. At partition level the clock on
ch_clk is named mem_hi_clk in high and mem_lo_clk in low, and in shift scan_clk is
created on core_clk and ch_clk.

Each channel clock switch (channel_clock_switch, one per partition, placed at the
partition's clock pin) is a glitch-free mux of two ICGs and an OR. The select is
synchronized in each source domain and the enables are cross-coupled through
synchronizers, so the old clock stops after a low phase before the new one starts.
A static scan mux follows. The switch's registers stay out of the scan chains.
The switch has no reset. An earlier version forced mem_hi_clk on during mem_rst_n,
which acted as a select reversal in the middle of a switch and could overlap the two
clocks (design review finding D1). The enables settle within a few cycles of a
steady rate_lo from any start, so the channel side keeps edges to see its reset.

A switch pauses ch_clk for at most the time it takes the old source to see the new
select and stop (3 cycles of the old clock) plus the time the new source takes to
see that the old one stopped (3 cycles of the new clock). From mem_lo_clk to
mem_hi_clk this is t_switch = 3 x 2 ns + 3 x 1 ns = 9 ns, the longest case.

4 Resets
========

4.1 Effect and minimum length
-----------------------------

Each domain synchronizes its own reset in two flops and every other register uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. test_mode
holds the synchronized resets released. The effect of each reset alone is given in
the interface reference (section 7). The minimum lengths below are long enough for
every clock, pipeline and handshake that the reset must clear.

An asynchronous assertion is seen within 3 edges of the receiving clock (two flops
and the edge that may miss it), and a release is seen after at least 2 edges.

=============  ===========  ==========================================================================
Reset          Min length   Derivation
=============  ===========  ==========================================================================
mem_rst_n      16 ns        The top ends the flush only after each channel's stat_ch_ready has been
                            seen low (section 4.2), so the length only has to let the slowest
                            channel sample the assertion. A clock switch in progress can pause
                            ch_clk for t_switch = 9 ns, and one mem_lo_clk cycle (2 ns) follows, so
                            11 ns is needed. 16 ns (8 cycles of mem_lo_clk) is used.
core_rst_n     16 ns        The core side sees it within 3 ns. The channel side must see it through
                            its own synchronizer on ch_clk (3 x 2 ns) to stop issuing and start
                            discarding, possibly behind a 9 ns switch pause, which gives 15 ns. 16 ns
                            is used for symmetry with mem_rst_n. When core_rst_n is asserted with
                            apb_rst_n, as at power-up, it must stay asserted until at least 50 ns
                            after apb_rst_n is asserted. The bridge clears its request flop up to
                            4 apb_clk edges (40 ns) after apb_rst_n, and the core side's request
                            synchronizer needs up to 3 ns more. A core side that left reset earlier
                            would carry out the request flop's power-up value.
apb_rst_n      80 ns        The bridge sees it within 3 apb_clk cycles (30 ns). Its four-phase
                            request and acknowledge to the core side must settle to idle before the
                            bridge leaves reset, which takes at most two synchronizer passes of
                            3 apb_clk cycles plus one core-side reply, within 8 apb_clk cycles.
=============  ===========  ==========================================================================

The message model (section 11) found that the flush is only sound if every channel
and the top see each assertion of mem_rst_n: with a shorter pulse a channel that
never saw it keeps its stale beats while the top restarts, and the packer pairs a
stale beat with a new one.

4.2 Memory-reset flush at the top
---------------------------------

A memory reset is handled once, at the top, because channels on different clocks
see mem_rst_n at different times. If each partition restarted its own cluster
sequence on its own reset, a descriptor broadcast in between would be sequence 0
in one channel and sequence k in another, and a tile would mix two clusters.

The top synchronizes mem_rst_n on core_clk. On its assertion the top enters the
flush and does the following:

1. The selector stops broadcasting and holds its next cluster.
2. desc_flush is asserted to all eight partitions. It empties every descriptor
   queue and packer and sets every cluster sequence count to 0, and it holds them
   so for as long as it is asserted.
3. A drain that has started delivers all 256 rows. Every other undrained cluster is
   dropped and counted in DROPPED.
4. Slots close (slot_open = 0). Words accepted during the flush are discarded, with
   no SRAM write and no count.

The flush ends when the top's synchronized mem_rst_n is released, all eight
partitions report stat_ch_ready, each stat_ch_ready has been seen low during the
flush, and no drain is running. The slots then return to the start state (sequence
0 in slot 0, sequence 1 in slot 1, both generations 0) and every channel resumes
from cluster sequence 0 with the held cluster.

5 Slot rules and tile order
===========================

Each pair has two slots (ping and pong). Cluster sequence n is written to slot n[0]
with generation n[1]. A slot accepts the writes of cluster n only after cluster
n - 2 has been drained from it, and cluster n is drained when all eight stripes are
written and the drain of cluster n - 1 has finished. A channel issues bursts as
fast as its tracker allows, with no other gate. Returns keep issue order, so a beat
that waits for its slot has only younger beats behind it, the oldest undrained
cluster always completes, and nothing deadlocks. Waiting beats back up in the beat
FIFO and then through axi_rready. Two sequence bits suffice, because a channel's
words reach the write port in order and cluster n + 4 cannot be written before
n + 2 has been drained.

The tile buffer pipeline is as follows, per pair:

1. The arbiter's grant (wr_ready) is registered. When both channels hold a word,
   grants alternate.
2. At the handshake the word enters the write register, which also samples whether
   the flush is active. A word accepted during the flush is discarded.
3. In the next cycle the write register writes the SRAM, and the slot's word count
   is incremented in the same cycle.
4. A drain starts from the count register, once the count shows the cluster
   complete in all four pairs, and reads row 0 in the same cycle.
5. The slot reopens (generation flips, count cleared) in the cycle in which the
   drain reads its last row. The next drain can start in the following cycle, so
   tiles leave back to back.

slot_open, slot_gen and desc_flush are registered on the top side. Each partition
checks a word against the slot state of the previous cycle when it loads it. A slot
closes only when its cluster is complete or at a flush, and the write register
discards a word accepted while the top's flush is active (from a cycle before
desc_flush), so the older state only delays a word or gives the top a word that it
discards.
Step 3 keeps the count from running ahead of the SRAM write, so a drain never reads
a row in the cycle in which it is written, and step 5 keeps the next cluster out of
a slot until every row has been read. Both were confirmed by the pipeline model.

6 Latency and throughput
========================

6.1 Full-rate latency bound
---------------------------

Let N be TRACKER_ENTRIES and L the read latency in channel cycles, from the edge of
the AR handshake to the edge of the burst's first-beat handshake. An entry is held
for L cycles and can carry a new AR d cycles after it is freed, where d is the
release delay: the cycles from the first-beat handshake that frees an entry to the
earliest AR handshake that reuses it. At full rate an AR handshake takes place
every 4 channel cycles, and the entry freed by burst k must carry burst k + N, so

    L + d <= 4N,   that is   L_max = 4N - d.

ARVALID comes from a register and may not be withdrawn, so the tracker reserves an
entry when the AR register loads, one cycle before the earliest handshake, and the
credit returns at the edge of the first-beat handshake. A freed entry can load the
AR register at that edge, and its AR handshake follows one cycle later at the
earliest, which gives d = 1 and

    L_max = 4N - 1,

511 channel cycles at N = 128. The target of full rate up to L = 4N (512 channel
cycles at N = 128) is missed by one cycle, and the miss stands in the pending list.
d = 0 would need ARVALID to rise before the entry that it uses has been freed.

The partition testbench (run full_rate) holds the latency fixed over ten clusters
and measures the share of channel cycles that carry a beat, leaving out the fill
and the drain. Its results are given below.

===================================  ===========  ==============================
Figure                               Latency L    Result
===================================  ===========  ==============================
full_rate_pct_at_bound               511          100%
full_rate_pct_beyond_bound           512          99.833%
===================================  ===========  ==============================

The top-level testbench measures the rates of the whole design. The workload run
uses random in-order latency up to 3N channel cycles, inside the bound, and the
score run selects nothing, so that the scorer sets the pace. At low rate each
channel moves half as much, and the tile port runs at half rate. The results are
given below.

===========================  ===========  ==============================  ===================
Figure                       Run          Definition                      Result (goal)
===========================  ===========  ==============================  ===================
tile_rate_pct                workload     tile rows per core cycle        99.25 (>= 95)
                                          between the first and last
                                          row, in percent
score_cycles_per_cluster     score        steady-state core cycles        4.0 (<= 4.0)
                                          between scores
low_rate_tile_rate_pct       low_rate     tile_rate_pct with every        49.77 (about half
                                          channel on mem_lo_clk           of full rate)
===========================  ===========  ==============================  ===================

6.2 Fixed latency budgets
-------------------------

The requirement fixes two latencies. The interface reference adds the input and
code registers to the first and bounds the path from the last beat to tile_first.
They are split as follows, with the queues empty and a slot free, and the path from
the code handshake with the layer's first cluster selected.

=================================  ========================  ===============================================
Path                               Bound                     Budget
=================================  ========================  ===============================================
Predictor row read to axi_arvalid  15 core + 6 channel       read 1, register 1, MAC 4, tree and accumulate 2,
at every partition                                           compare and select 1, descriptor 1, broadcast 2,
                                                             partition queue 1, FIFO write 1 (14 core);
                                                             synchronize 2, read 1, AR register 1 (4 channel)
Code handshake to axi_arvalid      17 core + 6 channel       input register 1, code register 1, then the path
                                                             above
Tile read request to tile_data     5 core                    SRAM 1, read register 1, two pipeline registers
                                                             toward the south edge, output register 1
Last beat to tile_first            2 channel + 17 core       beat FIFO write, synchronizers, packer, write
                                                             port, count, drain start and the 5-cycle output
=================================  ========================  ===============================================

The top-level testbench checks both bounds that it can see at the ports. The
latency run offers probe codes at high rate, at low rate and with half the channels
on each clock, and fails when axi_arvalid rises later than the bound after the code
handshake. Every run checks the path from the last beat of a cluster to its
tile_first, where the previous drain had finished. The worst cases measured are
given below.

=========================  ===============================  ===========  =================
Figure                     Bound                            Measured     Condition
=========================  ===============================  ===========  =================
code_to_ar_ns              17 core + 6 channel cycles       20.63 ns     high rate
                           (23 ns at high rate)
last_beat_to_tile_ns       2 channel + 17 core cycles       13.37 ns     bench figure
                           (19 ns at high rate)
=========================  ===============================  ===========  =================

No testbench check covers the tile read path of 5 core cycles, because its start
is not visible at the ports.

The code ports drive nothing but the input register, so placement can keep it at
the code pins. The code register in the scorer takes the code from it one cycle
after the handshake, so the code input stage adds 1 core cycle from the pins to the
first use of a code. The code-to-AR bound grows by that cycle from 16 to 17 core
cycles, and the requirement's predictor-to-AR budget is unchanged.

The input register, the wait register and the code register hold up to three
codes behind a registered code_ready. A handshake is seen one cycle after its edge,
so a code_ready that is 1 at two edges in a row must leave room for a code at each.
code_ready is therefore 1 while the wait register is empty and 0 while it holds a
code. A code that arrives while the code register is full moves into the wait
register at the next edge. A second code that arrives at that edge waits in the
input register. The wait register's code enters the code register at the edge at
which the code before it moves to the active register, when the first row of that
code's layer is loaded, and a code held in the input register moves into the wait
register at the same edge. The code of a layer with no cluster leaves at its end
token, and the next code enters one cycle later. The layer registers of the new code
are selected in the next cycle. A layer therefore starts as soon as the layer before
it has issued its end token, and its first cluster enters the multiply 4 core cycles
after the previous cluster, as every other cluster does. A layer of n clusters takes
4n core cycles, and a layer with none takes 4. This holds whether the engine holds
code_valid or offers each code as late as 4n core cycles after the previous
handshake, n being the clusters of the previous code's layer.

With the input and code registers alone, code_ready could rise only every second
cycle while the code register was full, and a code offered in the wrong one of
those cycles waited one more. An engine that offered each code 4 core cycles after
its previous handshake then got one layer every 5 core cycles on layers of 0 or 1
cluster. The wait register adds 260 flops (the code, its layer and a full flag) and
no latency, because a code that finds the code register free still goes there
straight from the input register. The wait and code registers are clocked in every
cycle in which they are empty or pass their code on, so their gate enables come from
registers. The bench figures are given below (core cycles between layer-end markers,
mean of 24 intervals, 32 in the mixed group).

========================================  ============  ===========  ===============
Codes at the port                         Test          Measured     Bound
========================================  ============  ===========  ===============
Held, layers of 0, 1, 2 and 3 clusters    short_layers  4.00, 4.00,  4n (4 at n = 0)
                                                        8.00, 12.00
4 cycles after the last handshake,        paced_codes   4.00, 4.00,  4n (4 at n = 0)
layers of 0, 1 and 2 clusters                           8.00
8 cycles after it, layers of 2 clusters   paced_codes   8.00         8
4n cycles after it, n of the layer        paced_codes   5.12         5.12
before, random mix of 0 to 2 clusters
========================================  ============  ===========  ===============

Each score and each layer-end token holds one of eight credits of the selector's
pending queue from its issue until it is dropped at the compare or leaves the queue.
A discarded score returns its credit 10 core cycles after issue and a marker 11 or
more, so layers of one cluster, with two tokens every 4 cycles, keep about six
tokens in flight. Eight credits cover that, and only a selector that cannot
broadcast or pass on a marker stalls scoring.

The code operand register holds the 256-bit code of the cluster in flight. It
loads from the code register for a layer's first cluster and from the active code
register for the others, on the edge that starts the cluster's first multiply, and
then shifts one 64-bit group per cycle, so that each multiplier input bit comes
from one register bit. Its load selects are registered one cycle ahead from
stage 0 of the token pipeline: they equal the stage 1 terms that they replace in
every cycle after reset, so no latency is added. The register is built of 32
slices of 8 bits (one multiplier lane of one group), and each slice registers a
copy of the two selects of its own, so that no select net spans the register; a
central pair forms the enable of the register's clock gate.

7 Floorplan
===========

7.1 Derivation
--------------

The floorplan follows the data flow from the south edge upward. The controllers
and the dense engine abut the south edge, so every wide port lands there. The
partitions sit on it in channel order, the logic band above them carries the clock
spine and the tile output pipeline, and the SRAM row above that holds all twelve
SRAMs.

7.1.1 Partition
^^^^^^^^^^^^^^^

The partition is about square. Its core area is the cell area with scan flops at
the start utilization of 58%:

    A_core = A_cells / 0.58

The first synthesis at TRACKER_ENTRIES = 128 gave 2,339.6 um2 of cells with 4,429
flops. The scan swap replaces the 4,381 flops outside the synchronizers with
SDFHx1 flops, which adds 319.4 um2, so A_cells = 2,659.0 um2 and A_core = 4,584 um2.
The core is rounded to whole sites and rows, and a margin of 1.08 um (four rows) on
every side keeps the pins clear of the grid. The current synthesis counts slightly
less (2,329.8 um2, section 2), so the floorplan is kept. The results are given
below.

=============================  ==========================
Quantity                       Value
=============================  ==========================
A_cells, with scan flops       2,659.0 um2
Core                           67.716 x 67.770 um
                               (1,254 sites by 251 rows)
Die                            69.876 x 69.930 um
Start utilization              56.4% (floorplan check)
=============================  ==========================

7.1.2 Top
^^^^^^^^^

The top is derived from the partition's width P and height P_y. The partitions
stand at a pitch p, the largest multiple of 0.432 um (a common multiple of the
site and the M5 pitch) that keeps the gap g = p - P at or below 12 um:

    R = 7p + P

is the width of the partition row. In the SRAM row a pair is 2 x 33.25 + 12 =
78.5 um wide (section 7.2). Tile pair 0 stands flush with the east edge of
partition 1 and tile pair 3 with the west edge of partition 6. The predictor pair
stands west of tile pair 0 and the map pair east of tile pair 3, back to back with
them at 0.216 um, so each table pair reaches beyond the partition row by

    o = 2 x 78.5 + 0.216 - (p + P)

and the SRAM row is S = R + 2o wide. The stack from the south edge is the port
buffer strip (12 rows, 3.24 um), the row halo (0.54 um), the partition, the logic
band (40 um) and the SRAM row (84 um):

    h = 3.24 + 0.54 + P_y + 40 + 84

A margin of 5% in each direction is kept for repair growth, so the core is at
least 1.05 S by 1.05 h, on whole sites and rows. The vertical margin goes to
the logic band, which carries the 1,024-bit tile bus and the clock spine. A ring
of 2.16 um on every side gives the outline.

The top's floorplan was derived again for the 69.876 x 69.930 um partition of
section 7.1.1 (run top-place-3). The predictor and map pairs stand flush with the
ends of the partition row, so the SRAM row is narrower than the partition row and
sets nothing. The table below gives the figures, which become the outline at RTL
freeze.

=============================  ======================================
Quantity                       69.876 x 69.930 um partition
=============================  ======================================
Pitch p and gap g              81.648 um, 11.772 um
Partition row R                641.4 um
SRAM row S                     472.1 um (inside R)
Stack h                        198.8 um (strip 2.70, halo 2.16,
                               partition 69.93, band 40, SRAM 84)
Core with 5% margin            673.488 x 209.520 um (12,472 sites by
                               776 rows), logic band 50.49 um
Outline                        677.808 x 213.840 um (3.17 : 1)
=============================  ======================================

7.2 Regions
-----------

The regions from the south edge to the north edge are listed below.

==================  =======================================================================  ============
Region              Content and placement                                                    Height
==================  =======================================================================  ============
Port buffer strip   12 rows along the south edge under the partition row for the top's       3.24 um
                    buffers on the AXI and rate ports, since sign-off wants a buffer at
                    every port
Partition row       u_channel0 to u_channel7 west to east, all R0, gaps g <= 12 um;          P_y
                    engine pins in the gaps and on M7 above partition frontage
Logic band          clock spine, 8 channel clock switches at the partitions' clock pins,     40 um and the
                    code input registers, tile output pipeline, pair write logic, APB        vertical
                    bridge and register file                                                 margin
SRAM row            all twelve fakeram7_256x256 (33.25 x 84 um), upright                     84 um
==================  =======================================================================  ============

The gaps between partitions carry the engine slices from the logic band down to
their port buffers in the strip and take no AXI wiring. Every cell between an AXI
pin and its partition pin (port buffer, hold buffer or tie cell), and every cell on
a rate pin's own net, stands in the strip, so that each AXI net runs straight up
from its pin into its partition.

Every SRAM stands upright, R0 or mirrored about the vertical axis (MY). None is
turned R90, because the fins and gates of a FinFET process must run in one
direction. The macro pins are all on the left edge (M4), so each pair is placed as
an MY macro and an R0 macro with their pins facing a 12 um logic channel between
them.

Tile pair k stands over partitions 2k and 2k+1. Tile pairs 1 and 2 are centred on
the gap between their partitions, where their tile slices go down to the south
edge. Tile pairs 0 and 3 are pushed inward (section 7.1.2) so that the predictor
pair fits at the west end of the row and the map pair at the east end. The two
table pairs therefore stand about 550 um apart, which the table read path must
cross (section 13.3).

7.3 Pins
--------

The south edge carries 3,001 pins: 182 per channel for AXI and rate (1,456) and
1,545 for the engine. They run west to east in the order of the neighbours' pin
lists. For i = 0 to 7, channel i's AXI and rate pins come first, then engine slice i
(tile_data[128i +: 128], code_data[32i +: 32], pos_data[32i +: 32]). The engine
control pins (code_valid, code_ready, code_layer, tile_valid, tile_first, pos_valid,
pos_last) sit in slices 3 and 4. Each slice spans one partition pitch for 374 pins.
The west edge carries the clocks, resets, APB, test_mode, scan_en and the scan
pins (131 pins). Input drivers are BUFx4_ASAP7_75t_R, and loads are 5 fF on the
south edge and 10 fF on the west edge.

The partition's pins are on M5. Its ``axi_`` pins are on its south edge in the
order of the AXI port list. Its ``desc_``, ``slot_``, ``wr_`` and ``stat_`` pins are on
its north edge, facing the logic band, with the clocks, resets and scan pins at the
west end of the north edge under the clock spine. Tracks over the grid's M5 straps
are kept free of pins.

8 Power grid
============

Partitions carry M1 and M2 rails with M5 and M6 straps at a pitch of 5.4 um and
bring their supply pins out on M6. The top builds M8 and M9 straps over the whole die, joined to the
partitions' M6 and to M5 straps over the SRAMs, whose supply pins are on M4.
Partitions route signals up to M6 and the top up to M7.

The static IR-drop target is 3% per rail at 0.63 V (18.9 mV). Drops at the two
levels add, so the target is shared as 1.0% (6.3 mV) inside a partition and 2.0%
(12.6 mV) at the top, with each SRAM taken as 6 mW (72 mW for the twelve). The
activity comes from the workload run of the top-level testbench.

9 Clock structure
=================

9.1 Core clock
--------------

Clocks enter on the west edge. The root test muxes of core_clk and apb_clk are
fixed beside their pins. The core clock is carried by a trunk that is placed and
fixed before the tree builder runs (flow/cfe_top/clock_tree.tcl):

- a buffer beside the root mux, whose own gate is too weak for a long wire;
- a buffered trunk along the centre line of the logic band (y = 102.06 um) to the
  die's centre, with a repeater at least every 90 um;
- a balanced binary tree along the same line to eight leaf drivers, one in the
  middle of each region.

A region is one partition pitch wide (81.648 um), from the middle of the gap west
of its partition to the middle of the gap east of it, and the end regions reach the
die's edges. It spans the die's full height, so it holds a slice of the logic
band, the SRAM row's channels, the partition gaps and the port strip. Each leaf
stands over its partition's centre. Every leaf lies about 640 um of wire and eight
trunk buffers from the root mux. The trunk buffers are BUFx16f_ASAP7_75t_SL, the
only SLVT buffers of the clock, because the trunk sets most of the insertion.

Each leaf drives its region's clock gates, which stand beside it, and one buffer
that roots the region's ungated tree. A clock gate is copied once for each region
and band that holds its registers, the bands being the gaps and port strip (below
76.95 um), the logic band and the SRAM row's channels (above 127.44 um), so that no
gate's tree leaves its region and band. A region's part of the gaps holds two half
gaps about 70 um apart. A gate therefore gets one copy for each gap instead, at
the gap's head (CLOCK_GAP_COPIES, run top-tree-g). Every copy is an ICGx4_ASAP7_75t_SL,
because it drives a tree of its own. The tree builder then grows only the regional
trees: each region's ungated net, the net of each gate copy and the APB root.

The regional trees differ in size, so their insertions differ. After the build,
each gate copy and each ungated buffer takes its clock from the trunk net one
level above its leaf, from the leaf or from a net of its region's ungated tree,
at the one that lands its registers nearest the mean arrival at the top's
registers.

9.2 Macro taps
--------------

The SRAM clk pins and the partitions' core_clk pins are held off the tree while it
is built. Each then gets a BUFx12f_ASAP7_75t_L beside the pin, fed from a net of
its region, which may be a trunk net on its leaf's path, the leaf or a net of the
region's ungated tree. An SRAM's clock pin stands at the north end of its channel,
some 110 um above the trunk, so a second buffer at the channel's foot drives the
climb and the tap is taken there. Only nets that pass within 40 um of the tap are
candidates (70 um for a partition, whose pin lies 25 um below the trunk and up to
35 um west of its leaf), or else the three nearest, so that no tap hangs a long
stub on the trunk. The net is chosen whose measured arrival lands the macro's
registers nearest the mean arrival at the top's registers:

- an SRAM's pin is clocked at that mean, since its registers are at the pin;
- a partition's core_clk pin is clocked its internal insertion earlier, the mean
  of the shortest and longest clock paths in its slow view (186 ps, run
  fc-route-b).

The taps of a step are placed together. A second round corrects each tap's
estimate by the error measured in the first (flow/cfe_top/macro_clocks.tcl).

9.3 Channel clocks
------------------

mem_hi_clk and mem_lo_clk each run from a buffer at their west pin along a line of
their own (y = 84.24 and 87.48 um) to a binary tree of the same shape, with one
leaf at each switch. Both sources therefore reach every switch through the same
buffers and the same wire length, and the eight ch_clk pins need no levelling
stages.

The AXI ports' budgets count from the mean arrival of the channel clock at the
top's registers on it, which are the switches' registers. The partitions' AXI
registers lie behind the switch and each partition's own channel clock tree
(231 ps at SS, run fc-route-b), some 330 ps after the spine's leaf. No level of the
spine lies that late, so each switch's registers still get delay stages of their
own that clock them at their partition's pin arrival plus that insertion, less an
offset of 68 ps for the five registers on each source clock and of 20 ps for
rate_ack (CHANNEL_REGISTER_OFFSET_PS and CHANNEL_RATE_ACK_OFFSET_PS,
flow/cfe_top/channel_clocks.tcl). Straight from the spine, every AXI input missed
hold at the top by about 100 ps (run top-grt-c). Both offsets were +40 ps until
the partitions padded their AXI inputs for shift (section 9.4). The padding gives
those inputs about 100 ps of hold at FF in the functional modes and costs them
setup at SS, while the AXI outputs kept some 350 ps of setup at SS (analysis
shift-d). The mean of each switch's registers, from which the AXI budgets count,
therefore stands 100 ps earlier. rate_ack moves less, because over the hierarchy
it is a sink of the channel clock, whose skew would otherwise widen to about
100 ps. This is an open item of the clock plan (section 13.5).

The 48 ps between the two offsets, with the spread between switches, put
rate_ack 58.4 ps after the mean of mem_hi_clk's port registers at SS, where
sign-off allows 50 ps (run top-signoff-i). The repair round on the routed top
(flow/cfe_top/eco.tcl) therefore adds two further delay stages
(MACRO_CLOCK_BUFFER, ECO_SWITCH_SOURCE_STAGES) in front of each switch's five
registers on each source clock, 31.6 ps at SS, and leaves rate_ack where it
is. The source-clock registers then stand 12 to 29 ps before rate_ack (558.9
to 586.7 ps against 585.1 to 604.5 ps at SS, run top-signoff-k), and the mean
that the AXI budgets count from moves later with them.

9.4 Shift
---------

In shift, scan_clk enters at the root muxes through its port buffer. Two measures
keep the shift paths inside one balanced tree:

- each switch's test mux takes its scan input from the core tree of its region, at
  the net that brings the channel clock pin level with the partition's core_clk
  pin, because the partition was closed in shift with both pins clocked together;
- the APB tree's root test mux takes its scan input from region 0 of the core tree,
  at the net that brings the APB registers level with the core registers. The APB
  bridge stands at the west pins, so its own tree is far shorter.

The core tree carries scan_clk whenever test_mode selects these inputs, so the
function is unchanged. The constraints stop core_clk at both in the flow's mode.

The partitions' AXI registers still land some 100 ps after the scan clock's mean
at the top's registers, from which the AXI inputs' budget counts, because the
switch's test mux and the partition's channel tree are longer than the top's trees
below a trunk leaf (analysis shift-c). Each partition therefore pads its AXI
inputs. Its constraints give them a minimum input delay of -85 ps (axi_rdata,
axi_rresp, axi_rlast) and -90 ps (axi_rvalid, axi_arready) in shift, and its hold
repair adds the delay in front of their first registers. A buffer gives about 1 ps
of hold at FF for nearly 3 ps of setup at SS (run fc-route-h), so the flow keeps
30 ps of the data inputs' setup aside. The handshake inputs get no such reserve.
Their short and long paths share the tracker's release and allocate logic, and a
reserve there stopped the repair from padding them (run fc-route-i). The setup
that the padding costs in the functional modes is returned by the switch
registers' offsets (section 9.3).

9.5 Budget
----------

The insertion follows from the die's width, because every leaf must lie as far
from the root as the farthest register. The figures below were measured at SS with
the 5% derate on the tree's placement estimate (run top-tree-b).

=====================================  ============
Stage                                  Delay
=====================================  ============
Root mux and its buffer                about 40 ps
Trunk, four segments to the centre     about 170 ps
Binary tree, four levels to the leaf   about 170 ps
Leaf (arrival at the leaf net)         378 ps
Regional tree, gate and buffers        90 to 270 ps
=====================================  ============

The targets of the clock plan over the hierarchy at SS are given below.

==================================  =========
Target                              Limit
==================================  =========
Latest core register                600 ps
Skew, core_clk over the hierarchy   100 ps
Port registers from the mean        50 ps
Clock pin slew at TT                60 ps
Latest AXI register (via switch)    700 ps
Skew, each channel clock            80 ps
Shortest pulse on ch_clk            0.5 ns
==================================  =========

10 Scan
=======

There are 20 scan chains: 2 in each partition and 4 at the top, shifted by
scan_clk at 100 MHz. Scan flops are mapped by an odb script (DFFHQN to the scan
flop) and stitched by placement. The scan flop has only QN, so chains invert.
Synchronizer, reset-synchronizer and clock-switch registers stay out of the chains,
and no chain ends on a synchronizer's first stage. scan_out is gated by scan_en, so
it is constant in functional modes. A scan shift simulation through every chain
checks the stitching. A second shift of the partition holds every flop that is on
no chain at X from the start (make scan-shift-unknown): its chains shift as before,
so in shift no synchronizer value reaches a scan flop or a scan output. On that
ground flat timing leaves the hold of the partitions' synchronizer first stages
unchecked in shift, where both clock pins carry scan_clk through different trees
of the top; their setup stays checked.

The partition's two chains are split by clock domain, as given below. The 48
synchronizer flops stay out.

=========  ========  =========
Chain      Clock     Flops
=========  ========  =========
0          core_clk  701
1          ch_clk    3,676
=========  ========  =========

The top's four chains (scan_in and scan_out bits 16 to 19) take the core_clk flops,
split by location, and the last one also takes the APB bridge's flops. The channel
clock switch registers stay out at the top as well.

11 Model checking
=================

11.1 Models
-----------

Tracking outstanding bursts and landing them in slots that clusters own in turn is
the fetch path's main protocol, so it was model-checked in Murphi (Rumur) before
the RTL. ``make model`` runs both models with 4 threads and a five-minute limit,
outside CI. ``make model-variants`` sets each rejected alternative and expects a
counterexample.

The message model covers the descriptors, AR, in-order R beats with the entry freed
at the first beat, the packer, slot opening, drain, the drops on mem_rst_n and the
top-controlled flush, with the controller's rate switch. It has 2 channels, 2 slots,
cluster sequences modulo 4 and 2 tracker entries. An unexpected message is an
error. It checks ownership (every word lands in a slot open for its own cluster),
data (each row written once, each tile complete and from one cluster), order (tiles
in sequence) and deadlock freedom, with a rule that ends the resets and switches so
that a stuck state is not hidden by them.

The pipeline model covers one tile buffer pair cycle by cycle: the registered
grant, the write register that samples the flush at acceptance, the SRAM write and
count, drain start from the count register, the drain's reads on the single port,
slot reopening, the registered slot state seen by the partitions and desc_flush.
It holds every table the pipeline uses (slot generations, counts, the SRAM rows,
the drain state) and only the stalls and bypasses of section 5.

The results are given below.

================  ===========  =============  ========  =====================
Model             States       Rules fired    Time      Result
================  ===========  =============  ========  =====================
messages          30,439,392   213,852,096    124 s     no error
tile_pipeline     124,184      1,685,036      1 s       no error
================  ===========  =============  ========  =====================

11.2 What the models leave out
------------------------------

The message model leaves out core_rst_n and apb_rst_n, error responses and a
misplaced RLAST, scoring, selection and layer-end markers, six of the eight
channels and three of the four pairs. A stripe is 2 bursts of 2 beats (one word per
burst), the descriptor queue and descriptor FIFO are one core-side entry ahead of
the walker, the beat FIFO has one entry and the order queue three clusters.
Synchronizer delays become an arbitrary order of events, the minimum reset length
becomes the assumption that every channel and the top see each assertion, and the
controller's AXI slave resets in the same step as its channel.

The pipeline model leaves out the other three pairs (an input says when they have
the cluster complete), cuts a stripe to 2 words per channel (a tile of 4 rows), and
leaves out the map read, the position word, the output registers after the SRAM
read, the layer-end marker and core_rst_n. It checks a word against the slot state
of the same cycle, where the partition uses that of the previous cycle (section 5).
The flush may start and end in any cycle that the message model allows.

11.3 What was decided and found
-------------------------------

Writing the models forced these decisions:

1. desc_flush is a level that holds the descriptor queue, packer and sequence count
   empty, and beats that reach the packer during the flush are discarded.
2. The flush ends only when the top's synchronized mem_rst_n is released, every
   stat_ch_ready is 1 and no drain runs.
3. The count follows the SRAM write, and a drain reads row 0 in its start cycle.
4. A slot reopens in the cycle of its last row read.
5. The write register samples the flush at acceptance.
6. wr_ready, slot_open, slot_gen and desc_flush are registered on the top side.

Each rejected alternative gives a counterexample, and each is a case in section
12.2, where the runs that cover it are named.

==================  =================================================  ==========================================  =====================
Alternative         Counterexample                                     Decision                                    Case
==================  =================================================  ==========================================  =====================
Each partition      Channel 1 enters reset, a descriptor is            The top controls the flush                  mem_reset_staggered
flushes itself on   broadcast, channel 0 enters reset later: the two
its own reset       count different sequences and a word of the old
                    cluster lands in the new cluster's slot
Controllers switch  Channel 0 holds a beat with axi_rready 0 waiting   Each controller switches alone, after       switch_blocked_beat
together            for channel 1's words, channel 1 has stopped for   completing an offered beat
                    the switch: deadlock
mem_rst_n shorter   The top sees the pulse and ends the flush while    Minimum length lets the slowest channel     mem_reset_min_length
than a channel's    a channel never saw it: a stale second beat        sample it, and the flush waits until every
synchronizer        reaches the emptied packer                         stat_ch_ready has been seen low (sections
                                                                       4.1 and 4.2)
Count at            The drain starts on the count and reads the last   Count with the SRAM write                   drain_back_to_back
acceptance          row in the cycle it is written (single-port
                    conflict)
Reopen at drain     The slot's rows are taken by the next cluster      Reopen at the last row read                 early_next_cluster
start               before the drain reads them
No flush check at   A word accepted in the first flush cycle is        The write register samples the flush        flush_first_cycle_write
acceptance          written after a short flush ends, into the
                    restarted slot
==================  =================================================  ==========================================  =====================

12 Verification plan
====================

12.1 Testbenches and scripts
----------------------------

A Python reference model computes scores, selection, descriptors, addresses, tile
rows, position words, markers and status counters, and writes each run's program
and expected events. The self-checking top-level testbench cfe_top_tb is written
from the interface reference by someone other than the RTL's author. Its memory
controllers are bench models whose read data is a function of channel and address,
and every run compares tiles, rows, position words, markers and status counters
with the model. Every run also checks the AXI address rules, axi_rready and
code_ready during a core reset, the tile and marker order, and the path from the
last beat to tile_first. It has twelve runs, listed below. Two of them go on with further
tests after a core reset (+test=score,short_layers,paced_codes and
+test=budgets,last_cluster), and each test can also run alone.

=============  =====================================================================================
Run            Content
=============  =====================================================================================
workload       sustained high-rate traffic on 16 clusters, random in-order latency of 1 to
               3 x TRACKER_ENTRIES channel cycles, FIGURE tile_rate_pct, activity for power
score          nothing selected, 7 codes on layers of 512 and 200 clusters, STATUS read while
               scoring, FIGURE score_cycles_per_cluster. Then short_layers offers 32 codes back
               to back on layers of 0, 1, 2 and 3 clusters with nothing selected, and fails when
               the mean interval of 24 layer-end markers after the fourth exceeds 4 core cycles
               per cluster (4 for a layer of none). Then paced_codes offers each code exactly 4
               core cycles after the last handshake on layers of 0, 1 and 2 clusters, 8 cycles
               after it on layers of 2, and 4n cycles after it in a random mix of layers of 0 to
               2 clusters (n those of the layer before), under the same bound
low_rate       every channel on mem_lo_clk with gaps in AR and R, then back to mem_hi_clk,
               FIGURE low_rate_tile_rate_pct
mixed_rate     channels on both clocks, the controllers switch set points under traffic by the
               switch rule, waiting up to 300 cycles for a beat held off by axi_rready before
               they switch
errors         error responses on about one beat in 7 and a misplaced RLAST on about one burst
               in 5 (chosen by a hash of the address), ERRORS checked and cleared by a write,
               data still delivered
budgets        thresholds at and beyond the score extremes (524,288 and -520,192), empty layers
               (BUDGET 0 and COUNT 0), budgets below, at and above the selected count, cluster
               numbers wrapping at 512, a base near the top of the address space. Then
               last_cluster offers each layer of 2 to 7 clusters with the next code right behind
               its own, from an idle engine and behind a layer of 2 clusters. The last cluster's
               score is exactly the threshold and then one below it. Under its code the layer's
               other rows and the next layer's first row score lower, and so does its row under
               the next code
table_load     table loads over APB while a layer is scored and fetched, rows read back through
               the staging words, field widths, read-only registers and holes in the map
core_reset     core_rst_n in mid-drain and mid-fetch (the latter at the minimum length), a code
               and an APB write in the first cycle after it, core_rst_n in each of 80 core
               cycles of an APB write, an APB read and a TABLE_CTRL write, and every layer
               register and TABLE_DATA word cleared by it
mem_reset      four memory resets in mid-traffic: during drains at rows 17, 254 (40 ns long)
               and 128 (16 ns, channels 2 to 5 on mem_lo_clk), and after a beat on channel 6;
               every tile after each flush is checked and the drops are bounded
apb_reset      apb_rst_n at nine points of an APB write, a read and a write in the first cycle
               after it
reset_min      core_rst_n, mem_rst_n and both together at the minimum length, taken in turn
               through the cycles after a code handshake (1 ns steps) and after a beat (1.5 ns
               steps), so that each kind meets every third step; then six resets at random
               times in heavy traffic
latency        probe codes at high rate, at low rate and with half the channels on each clock,
               checked against the code-to-AR bound, FIGURE code_to_ar_ns; then a segment in
               test mode with scan_clk on every root and the functional clocks stopped (+scan=1)
=============  =====================================================================================

The partition testbench fetch_channel_tb drives one channel with a bench model of
the top's side (descriptors, word grants, slot state and desc_flush). It checks
every word's slot, row and data against the slot state of its cycle. Its runs are
listed below.

=============  =====================================================================================
Run            Content
=============  =====================================================================================
full_rate      fixed latency at L_max = 511 and at 512, then 509 to 515, FIGURE
               full_rate_pct_at_bound and full_rate_pct_beyond_bound; fails unless the rate is
               full at the bound and below full one cycle beyond
low_rate       ch_clk at 2 ns, random latency up to 2 x TRACKER_ENTRIES, gaps in AR and R,
               random word grants
errors         response errors and misplaced RLASTs, counted from stat_resp_err and
               stat_last_err
core_reset     core resets of 2 to 17 cycles in mid-traffic, and an AR held by axi_arready
               across a core reset, released at six points; its beats are discarded
mem_reset      memory resets of 16 to 37 ns in mid-traffic with desc_flush, and a 16 ns reset
               with beats in the beat FIFO, the flush ended as early as the top ends it
flush          desc_flush after traffic, then the sequence restarts from 0 in slot 0
slots          long random drains, so that words wait for their slot
=============  =====================================================================================

The project's own scripts are listed below with their state.

==================  ==========================================================  ==========================
Script              Content                                                     State
==================  ==========================================================  ==========================
switching test      switch_tb: 14 codes while every controller switches its     RTL and the placed top's
(make switching,    set point every 40 to 160 channel cycles, at least 100      netlist with the routed
switching-netlist)  switches per partition, no lost or duplicated beat, no      partition: 2,828 switches,
                    ch_clk pulse shorter than 0.5 ns                            shortest pulse 0.500 ns
four-state run      Icarus at both levels, no control output unknown after      passes at both levels; a
(make four-state)   reset                                                       fault target leaves out
                                                                                each reset
scan shift          shift simulation through the chains of a netlist, checked   routed partition; all 20
(make scan-shift,   against the flow's chain reports; the partition again with  chains of the routed top
scan-shift-top,     every flop off the chains held at X (section 10)            with the routed partition
scan-shift-
unknown)
floorplan check     placed or routed design and flow settings against the       both levels, partition in
(make               floorplan and scan targets (utilization, gaps, SLVT         CI
floorplan-final)    share, pin sides and order, chains, macro orientation,
                    routing layers)
flat timing         the hierarchy in sta, both netlists and every SPEF, each    routed top, with planted
(make flat-timing)  mode at the slow and fast corners; core_clk and channel     faults (section 13.5)
                    clock skew and insertion
Murphi models       section 11                                                  make model, outside CI
(make model)
==================  ==========================================================  ==========================

12.2 Cases from the models
--------------------------

The cases below come from the model counterexamples of section 11.3. None is a
separate run. Each is covered by the runs named, in whole or in part, and the part
that no run forces yet is marked.

========================  ==========================================================  ================================================
Case                      Stimulus and check                                          Covered by
========================  ==========================================================  ================================================
mem_reset_staggered       mem_rst_n is asserted while the channels run on both        cfe_top_tb run mem_reset (third reset, channels
                          clocks and the selector has clusters to broadcast. After    2 to 5 on mem_lo_clk)
                          the flush every tile matches the model and none mixes two
                          clusters.
switch_blocked_beat       A set-point switch is requested on a channel whose          In part: cfe_top_tb run mixed_rate requests
                          offered beat waits with axi_rready 0 for a slot that a      switches while a beat is held off by
                          slower channel must fill. Every channel completes and no    axi_rready, and the switching test. A held beat
                          beat is lost.                                               waiting on a slower channel's words is not yet
                                                                                      covered.
mem_reset_min_length      mem_rst_n is asserted for exactly 16 ns with a channel on   In part: cfe_top_tb runs mem_reset (16 ns,
                          mem_lo_clk, also while that channel's clock switch is in    channels 2 to 5 on mem_lo_clk) and reset_min,
                          progress.                                                   fetch_channel_tb run mem_reset. A reset during
                                                                                      a clock switch is not yet covered.
drain_back_to_back        The last word of cluster n + 1 is accepted while cluster    In part: cfe_top_tb run workload, whose tiles
                          n drains, so that n + 1 starts in the cycle after the       leave back to back with every row checked. The
                          last row of n. The rows of both tiles are checked.          exact timing is not forced: not yet covered.
early_next_cluster        One pair's channels run fast and the others slow, so        In part: cfe_top_tb run mem_reset (pairs 0 and
                          words of cluster n + 2 wait for the slot that n drains.     3 fast, pairs 1 and 2 slow), fetch_channel_tb
                          The rows of n are checked.                                  run slots. The wait is not forced: not yet
                                                                                      covered.
flush_first_cycle_write   A word handshake falls in the first cycle of a              In part: cfe_top_tb runs reset_min and
                          memory-reset flush. The tiles after the flush match the     mem_reset reset at stepped times in traffic.
                          model.                                                      A handshake in the first flush cycle is not
                                                                                      forced: not yet covered.
========================  ==========================================================  ================================================

The design review's own cases are covered as its table gives (Firozabad-CFE design
review, section 1).

13 Sign-off and targets
=======================

Sign-off is the installed signoff command with signoff/fetch_channel.toml and
signoff/cfe_top.toml, each including its locked limits. CI runs the lock, design and
bench checks, the fetch_channel flow through global placement with signoff --early,
--early on the top's synthesized netlist and the floorplan and scan check. make
signoff rebuilds both levels to GDS and runs everything. The design is signed off
when one routed database gives SIGNOFF PASS at both levels in all three modes and
the switching test passes.

13.1 RTL freeze and outline
---------------------------

The RTL was frozen at commit 6090b24. Any later change to rtl/ needs a reason
from a failing test, a review or a report, and the full rebuild and sign-off of
every level that it touches.

One change was made after the freeze, for run top-signoff-a. Its worst setup path
(-243.1 ps at the slow corner, 145 endpoints) started at the port code_valid, with
its 450 ps input budget, and ran from the code pins in the middle of the south edge
to the scorer in the west, where code_valid formed the enables of the scorer's clock
gates. The code ports now drive only the scorer's input register, and every enable
is formed from registers (section 6.2). The change is confined to the scorer and
adds 1 core cycle to the code-to-AR latency. The partition's RTL is unchanged. The
routed top of section 13.4 was built before the change.

A second change was made for run top-signoff-f. Its worst setup path (-179.2 ps at
the slow corner, 80 endpoints) ran from the token_valid registers through the
select of the scorer's code operand multiplexer, which took each operand bit from
four places 64 bits apart along the code register, and so across up to 150 um of
the south edge. The code operand register now holds the whole code of a cluster
and shifts one 64-bit group per cycle into the multipliers, as the row register
does, and its two load selects are registered from stage 0 of the token pipeline,
which stage 1 repeats on the next edge (section 6.2). The change adds no latency:
the bench's figures are those of the previous RTL (score cycles per cluster 4,
code-to-AR 24.96 ns, tile rate 99.25%). A single pair of load selects, fanned
out over the 256 bits, missed setup by 358.2 ps at global route in run top-grt-i,
so each 8-bit slice of the register now registers its own copy of the selects.
The change adds 258 registers to the scorer (the 256-bit register, 64 slice
selects and the central pair that enables its clock gate, less the 64-bit
operand register that it replaces).

The outline is fixed with the RTL. It follows from the partition at 58%
utilization with TRACKER_ENTRIES = 128 (section 7.1.1) and the 5% margin of
section 7.1.2, as given below.

=============================  =============================================
Quantity                       Value
=============================  =============================================
Partition die                  69.876 x 69.930 um
Top die                        677.808 x 213.840 um (3.17 : 1)
Top core                       2.160 2.160 675.648 211.680 um
die_area_um2                   144,942.5
=============================  =============================================

13.2 Targets
------------

The targets are listed below with the check that measures each.

==========================================  =========================  ==================================
Target                                      Limit                      Measured by
==========================================  =========================  ==================================
Setup and hold, all three modes             closed at SS 0.63 V 100 C  signoff timing
                                            (hold also at FF)
Partition utilization at start              58%                        floorplan check script
Gaps between partitions                     <= 12 um                   floorplan check script
Skew, core_clk over the hierarchy           100 ps                     project script
Skew, each channel clock                    80 ps                      project script
Insertion, core_clk / channel clocks        600 / 700 ps               project script
SLVT share                                  <= 25% of cells            project script
Static IR drop per rail                     3% (1.0% partition,        signoff ir
                                            2.0% top)
Set-point switches                          100 per partition, no      switch_tb
                                            lost beat, no pulse
                                            < 0.5 ns
tile_rate_pct                               >= 95                      cfe_top_tb workload
score_cycles_per_cluster                    <= 4.0                     cfe_top_tb score
Cells, partition / top                      settings 40,000 / 36,000,  signoff size
                                            synthesized cells up to
                                            1.5 times the setting
==========================================  =========================  ==================================

13.3 Timing after placement
---------------------------

Both levels have been taken through detailed placement. Timing was read at the
slow corner with ideal clocks, 5% derates and the uncertainties of section 3, as
given below. The top was placed with an earlier abstract of the partition, and its
figures are before any repair.

===================  ==============  =========================  ===================
Run                  Level           Clock or path              Setup WNS
===================  ==============  =========================  ===================
fc-place-128b        fetch_channel   core_clk                   +146.0 ps
fc-place-128b        fetch_channel   mem_hi_clk                 +17.2 ps (TNS 0)
fc-place-128b        fetch_channel   mem_lo_clk                 +537.2 ps
top-place-1          cfe_top         worst path, high mode      -267.3 ps
top-place-1          cfe_top         code_layer to the scorer   -75 ps
===================  ==============  =========================  ===================

The worst path of the top ends at the table staging register, which reads both
the predictor and the map SRAMs, about 550 um apart at the two ends of the SRAM row
(section 7.2). The RTL is being changed to register both paths: the table read
data is registered beside each table pair, and code_layer is registered before
the scorer. Hold has not been repaired at either level, because it is repaired
after the clock tree.


13.4 First full pass
--------------------

The partition is routed and signed off (run fc-route-b, SIGNOFF PASS in the modes
high, low and shift). The top is routed with no DRC or LVS error and has a GDS
(run top-route-a); its first full sign-off run (top-signoff-a) ends SIGNOFF FAIL
with 21 checks passed. Its figures are given below, with the slow corner for
setup and insertion and the fast corner for hold (sign-off's figures unless the
flat timing is named).

============================================  =======================================
Figure                                        Value
============================================  =======================================
Cells, routed                                 74,178 (42,786 logic cells without
                                              buffers and ties), 9,757.0 um2
Global route overflow (top-grt-e)             0
Detailed route (top-route-a)                  0 violations, 1,350,016 um of wire
Setup WNS, high and low                       -243.1 ps (145 endpoints), shift met
Hold WNS, high                                -123.2 ps (1,670 endpoints); shift
                                              -140.8 ps
DRC, LVS                                      0 (258 rules), clean
Power at the workload's activity              204.48 mW (macros 175.64 mW)
Static IR drop                                VDD within 2.0%, VSS 2.018% (limit 2.0%)
Clock skew; port registers from the mean      238.4 ps; up to 102.6 ps (limit 50 ps)
Mean core_clk arrival at the top's registers  670.1 ps
SLVT share                                    19.0%
Flat timing, high, slow                       setup -230.9 ps, hold -162.0 ps
core_clk over the hierarchy (flat timing)     skew 263.6 ps, insertion 859.6 ps
Channel clocks (flat timing)                  24.5 to 41.3 ps inside each, latest
                                              685.8 to 741.3 ps
============================================  =======================================

The overflow of the earlier global route (top-grt-c, 26,725) came from hold
buffers on the AXI read data in the port strip. It went with the switch
registers clocked at the partitions' AXI registers (section 9), which made every
AXI input meet hold without them.

The remaining misses, each with its figure in the pending list, are the setup
of code_valid into the scorer's clock gate clones, which stand at the root of
the core tree; hold on scan and data inputs of registers in the late tail of
the core tree, which the skipped repair on the routed guides left; the clock
tree's skew, insertion and slew (the macro taps are fed across the logic band);
scan_clk's port buffer; and VSS drop 0.018 points over its limit. The code_valid
path is cured in the RTL by the input register of section 13.1.

A repair round on the routed database (flow/cfe_top/eco.tcl and eco_route.tcl:
the scan_clk port buffer, buffers on long clock wires, setup and then hold
repair at both corners with the routed parasitics, legalisation of the new
cells only, and a full reroute) was signed off in full (runs top-eco-b and
top-signoff-c). It cured the port buffer and the VSS drop (1.758%) and halved
the hold endpoints at the fast corner (732), but setup fell to -378.5 ps and
the port registers' skew rose to 195.7 ps: the clock-wire buffers were small
cells on the core tree, and the hold buffers were placed up to 58 um from
their loads. The routed top of top-route-a therefore stays the final database,
and the clock-wire step is off in the round's settings.

13.5 Closure on the designed clock
----------------------------------

The top was rebuilt with the scorer's input register and the clock structure of
section 9 (run top-route-b, signed off without drc and the function checks as
run top-signoff-d). The designed distribution met the insertion targets over the
hierarchy (core_clk 577.6 ps, channel clocks 632.0 to 668.4 ps, each channel
clock's skew under 27 ps) and cut the hold endpoints at FF from 1,670 to 51. The
M5 straps at half pitch brought VSS drop to 0.92%. The results are compared below.

===================================  =====================  =====================
Figure                               top-route-a            top-route-b
===================================  =====================  =====================
Setup WNS at SS, high                -243.1 ps              -202.4 ps
Hold WNS at FF, high                 -123.2 ps              -33.1 ps
core_clk skew over the hierarchy     263.6 ps               124.9 ps
Port registers from the mean (SS)    102.6 ps               57.5 ps
Clock pin slew at TT                 252.3 ps               63.4 ps
VSS drop                             2.018%                 0.92%
===================================  =====================  =====================

The misses that remain are listed in the pending list with their causes. The
largest are a setup path inside the scorer from its token_valid registers into its
code operand registers, shift hold into the APB bridge, whose scan tap lands its
registers 114 ps after the core mean, and core_clk skew over the hierarchy, where
the regional trees still differ by up to 165 ps before the root taps. The
channel clocks' switch registers keep their delay stages (section 9.3).

Release 1.0's final database came from two repair rounds on the routed top of
run top-route-i (make eco-cfe_top). The first edits the clock (section 9.3, and a
buffer of their own for register loads more than 60 um from their leaf driver)
and repairs slew, setup and hold at the slow and fast corners in mode high, with
a hold session in mode low (run top-eco-p). It reads the nets that it creates on
placement estimates, and one scan path between two scorer registers that its
leaf buffers put on different branches missed hold by 4.4 ps at FF once routed
(run top-signoff-k). The second round times the first round's routed database on
its own extraction, with no clock edits and a hold margin of 5 ps, and added two
hold buffers (run top-eco-q). The top then signed off in high, low and shift
(run top-signoff-l), and the same layout is release 1.0.

With the scorer's layer-boundary repair the top was laid out again the same
way (runs top-route-n, top-eco-r and top-eco-s), and two further rounds
followed. The third (run top-eco-t) resizes the one broadcast buffer over the
slew limit, gives the one register clock load beyond 60 um of its leaf driver
a buffer of its own, puts a further delay stage in front of the input_code
registers that stood earliest against core_clk's mean, and repairs hold in a
session in mode shift. The fourth (run top-eco-u) is the second round again,
for the one scan path that the third round read on placement estimates of its
new clock net. The top then signed off in high, low and shift (run
top-signoff-p), with hold at FF in shift (+1.4 ps, scan_in[1]) its thinnest
figure. Over the hierarchy the insertion of core_clk (594.6 ps) and of every
channel clock (at most 689.4 ps) and hold in every mode are met, while
core_clk's skew (128.3 ps) and the setup class on axi_rvalid stay open (run
flat-p).

With the scorer's wait register (section 6.2) the top was laid out again
(run top-route-o) with four repair rounds. The first two are those above
(runs top-eco-v and top-eco-w; the second repairs setup on the core reset
fanout, -40.5 ps in the timing sign-off of the first, run top-signoff-q). The
third (run top-eco-y) moves one code register's clock pin, 59.5 um from its
leaf driver, onto the leaf buffer beside it for the clock slew, and repairs
hold in a session in mode shift. The fourth (run top-eco-z) repairs setup
with a margin of 8 ps, after the sign-off of the third missed by 1.9 ps on
two endpoints (run top-signoff-r). The top then signed off in high, low and
shift (run top-signoff-s). Over the hierarchy core_clk's insertion (585.7 ps)
and hold in every mode are met, while core_clk's skew (136.4 ps), the
insertion of six channel clocks (up to 707.5 ps) and two setup classes stay
open (run flat-q).
