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
Tracker entries                TRACKER_ENTRIES = 64 (48 to 128 accepted)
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

The table below gives each unit's estimate. The requirement's 178,000 cells are
8 x 20,000 in the partitions and 18,000 at the top.

===================  =========  ============================================================  ================
Unit                 Level      Content                                                       Cells (estimate)
===================  =========  ============================================================  ================
fetch_channel        partition  descriptor queue and FIFO, stripe walker and AR issue,        20,000
                                tracker, R path, beat FIFO, packer, tile write port, status
scorer               top        code input stage, predictor read, 8 INT8 MACs, accumulate     3,000
selector             top        threshold and budget, descriptor broadcast, order queue,      1,500
                                map read
tile_buffer          top        4 pairs of ping and pong SRAMs, write arbiters, slot          8,000 to 10,000
                                table, drain, tile and position output pipeline
                                (about 4,600 flops)
registers            top        apb_bridge (apb_clk) and cfe_regs (core_clk)                  4,000
clocking             top        8 channel_clock_switch, 2 root test muxes, reset              500
                                synchronizers
===================  =========  ============================================================  ================

Both levels are counted after the first synthesis and again after placement with
repair and hold buffers. Where a count stands off its estimate, the estimate in this
table is corrected to the count. The locked cell ceilings are 40,000 for the
partition and 36,000 for the top.

==========================================  =========================  =========================
Count                                       fetch_channel              cfe_top (own logic)
==========================================  =========================  =========================
Cells after first synthesis                 [first synthesis run]      [first synthesis run]
Cells after placement, with buffers         [first placement run]      [first placement run]
Hold buffers after placement                [first placement run]      [first placement run]
==========================================  =========================  =========================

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
While mem_rst_n is asserted the switch selects mem_hi_clk, so that the channel side
always has edges to see its reset.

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
mem_rst_n      16 ns        The slowest channel side must see the assertion (3 x 2 ns on mem_lo_clk)
                            and its stat_ch_ready must fall in the core domain (3 x 1 ns) before the
                            top sees the release (at least 2 x 1 ns after it). That needs 7 ns. A
                            clock switch in progress can pause ch_clk for t_switch = 9 ns, so the
                            minimum is 7 + 9 = 16 ns, which is 8 cycles of mem_lo_clk.
core_rst_n     16 ns        The core side sees it within 3 ns. The channel side must see it through
                            its own synchronizer on ch_clk (3 x 2 ns) to stop issuing and start
                            discarding, possibly behind a 9 ns switch pause, which gives 15 ns. 16 ns
                            is used for symmetry with mem_rst_n.
apb_rst_n      80 ns        The bridge sees it within 3 apb_clk cycles (30 ns). Its four-phase
                            request and acknowledge to the core side must settle to idle before the
                            bridge leaves reset, which takes at most two synchronizer passes of
                            3 apb_clk cycles plus one core-side reply, within 8 apb_clk cycles.
=============  ===========  ==========================================================================

The message model (section 11) found that the flush is only sound if every channel
and the top see each assertion of mem_rst_n: with a shorter pulse a channel that
never saw it keeps its stale beats while the top restarts, and the packer pairs a
stale beat with a new one. The mem_rst_n minimum length therefore bounds the
stat_ch_ready path, not just the synchronizers.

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
partitions report stat_ch_ready and no drain is running. The slots then return to
the start state (sequence 0 in slot 0, sequence 1 in slot 1, both generations 0)
and every channel resumes from cluster sequence 0 with the held cluster.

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

slot_open, slot_gen and desc_flush are registered on the top side, and each
partition checks the slot state of the same cycle before it presents wr_valid.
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
earliest AR handshake that reuses it. ARVALID comes from a register and may not be
withdrawn, so d is at least 1. At full rate an AR handshake takes place every 4
channel cycles, and the entry freed by burst k must carry burst k + N, so

    L + d <= 4N,   that is   L_max = 4N - d.

The requirement's "read latency of four times the entry count" is read as the
inclusive count L + 1, which d = 1 meets exactly. A larger d misses it by d - 1
cycles. The partition's figures are filled from the partition full-rate run, which
checks full rate at L_max and measures the loss at L_max + 1.

=========================================  ===============================================
Figure                                     Value
=========================================  ===============================================
Release delay d                            [fetch_channel RTL, partition full-rate run]
L_max at N = 64                            [256 - d, partition full-rate run]
Burst rate at L_max                        [partition full-rate run, goal 1 per 4 cycles]
Burst rate at L_max + 1                    [partition full-rate run]
=========================================  ===============================================

The workload run of the top-level testbench uses random in-order latency up to 3N
channel cycles, inside the bound, and prints FIGURE tile_rate_pct with a goal of at
least 95. The score run prints FIGURE score_cycles_per_cluster with a goal of at
most 4.0. At low rate each channel moves half as much, and the tile port runs at
half rate.

6.2 Fixed latency budgets
-------------------------

The requirement fixes two latencies. The interface reference adds the code register
to the first and bounds the path from the last beat to tile_first. They are split as
follows, with the queues empty and a slot free.

=================================  ========================  ===============================================
Path                               Bound                     Budget
=================================  ========================  ===============================================
Predictor row read to axi_arvalid  15 core + 6 channel       read 1, register 1, MAC 4, tree and accumulate 2,
at every partition                                           compare and select 1, descriptor 1, broadcast 2,
                                                             partition queue 1, FIFO write 1 (14 core);
                                                             synchronize 2, read 1, AR register 1 (4 channel)
Code handshake to axi_arvalid      16 core + 6 channel       code register 1, then the path above
Tile read request to tile_data     5 core                    SRAM 1, read register 1, two pipeline registers
                                                             toward the south edge, output register 1
Last beat to tile_first            2 channel + 17 core       beat FIFO write, synchronizers, packer, write
                                                             port, count, drain start and the 5-cycle output
=================================  ========================  ===============================================

The RTL's exact counts are entered here from the RTL reports and confirmed by the
testbench's latency assertions: code handshake to axi_arvalid [top and partition
RTL], last beat to tile_first [top and partition RTL].

7 Floorplan
===========

7.1 Derivation
--------------

The floorplan follows the data flow from the south edge upward. The controllers
and the dense engine abut the south edge, so every wide port lands there. The
partitions sit on it in channel order, the logic band above them carries the clock
spine and the tile output pipeline, and the SRAM row above that holds all twelve
SRAMs.

The partition is about square, with its side P derived from the first synthesis of
fetch_channel at the chosen TRACKER_ENTRIES:

    A_part = A_cells / 0.58,   P = sqrt(A_part)

where A_cells is the cell area with scan flops. The first estimate of 2,600 to
3,000 um2 gives P = 67 to 72 um, and P = 70 um is used below until the run fills
it. The die is then

    W = 1.05 x (8P + 7g + 2e),   H = max(1.05 x (3 + P + 40 + 84), W / 3)

with partition gaps g <= 12 um, an edge clearance e = 10 um at each end for the
west-edge pins and their buffers, and a 5% margin in each direction for repair
growth, since the outline is fixed at RTL freeze. The stack (3 + P + 40 + 84 um)
is shorter than W / 3, so the outline is held at 3:1 and the spare height goes to
the logic band, which carries the 1,024-bit tile bus and the clock spine.

=============================  ==========================  ==========================
Quantity                       Estimate (P = 70, g = 12)   From the run
=============================  ==========================  ==========================
A_cells (fetch_channel)        2,600 to 3,000 um2          [first synthesis]
P                              70 um                       [sqrt(A_cells / 0.58)]
Partition row 8P + 7g          644 um                      [8P + 7g]
Die width W                    697 um                      [1.05 x (8P + 7g + 20)]
Die height H                   232 um (W / 3)              [W / 3]
Logic band                     64 um                       [H / 1.05 - 87 - P]
=============================  ==========================  ==========================

7.2 Regions
-----------

The regions from the south edge to the north edge are listed below.

==================  =======================================================================  ============
Region              Content and placement                                                    Height
==================  =======================================================================  ============
Port buffer strip   rows along the south edge under the partition row for the top's          3 um
                    buffers on the AXI and rate ports, since sign-off wants a buffer at
                    every port
Partition row       u_channel0 to u_channel7 west to east, all R0, gaps g <= 12 um;          P
                    engine pins in the gaps and on M7 above partition frontage
Logic band          clock spine, 8 channel clock switches at the partitions' clock pins,     40 um or more
                    code input registers, tile output pipeline, pair write logic, APB
                    bridge and register file toward the west
SRAM row            all twelve fakeram7_256x256 (33.25 x 84 um), upright                     84 um
==================  =======================================================================  ============

Every SRAM stands upright, R0 or mirrored about the vertical axis (MY). None is
turned R90, because the fins and gates of a FinFET process must run in one
direction. The macro pins are all on the left edge (M4), so each pair is placed as
an MY macro and an R0 macro with their pins facing a 12 um logic channel between
them. A pair is 2 x 33.25 + 12 = 78.5 um wide.

Tile pair k is centred above the gap between partitions 2k and 2k+1, so its centres
repeat every 2(P + g) = 164 um and leave 164 - 78.5 = 85.5 um between neighbouring
tile pairs. The predictor pair sits between tile pairs 0 and 1 with the scorer
below it, and the map pair between tile pairs 2 and 3 with the selector below it.
This needs P + g >= 78.5 + h, with h the macro halo, which holds at P = 70 um for a
halo up to 3.5 um. If the first synthesis gives a smaller P, the predictor and map
pairs move to the west and east ends of the row, and e grows to make room.

7.3 Pins
--------

The south edge carries 3,001 pins: 182 per channel for AXI and rate (1,456) and
1,545 for the engine. They run west to east in the order of the neighbours' pin
lists. For i = 0 to 7, channel i's AXI and rate pins come first, then engine slice i
(tile_data[128i +: 128], code_data[32i +: 32], pos_data[32i +: 32]). The engine
control pins (code_valid, code_ready, code_layer, tile_valid, tile_first, pos_valid,
pos_last) sit in slices 3 and 4. Each slice spans about P + g = 82 um for 374 pins.
The west edge carries the clocks, resets, APB, test_mode, scan_en and the scan
pins (131 pins). Input drivers are BUFx4_ASAP7_75t_R, and loads are 5 fF on the
south edge and 10 fF on the west edge.

The partition's ``axi_`` pins are on its south edge in the order of the AXI port list.
Its ``desc_``, ``wr_``, ``slot_`` and ``stat_`` pins are on its north edge, with clocks, resets and
scan on the north edge toward the west, near the clock spine.

8 Power grid
============

Partitions carry M1 and M2 rails with M5 and M6 straps and bring their supply pins
out on M6. The top builds M8 and M9 straps over the whole die, joined to the
partitions' M6 and to M5 straps over the SRAMs, whose supply pins are on M4.
Partitions route signals up to M6 and the top up to M7.

The static IR-drop target is 3% per rail at 0.63 V (18.9 mV). Drops at the two
levels add, so the target is shared as 1.0% (6.3 mV) inside a partition and 2.0%
(12.6 mV) at the top, with each SRAM taken as 6 mW (72 mW for the twelve). The
activity comes from the workload run of the top-level testbench.

9 Clock structure
=================

Clocks enter on the west edge. A designed spine runs east along the logic band on
M7 and M6 with non-default rules. core_clk taps feed the top registers, the SRAMs
and each partition's core_clk pin, balanced against the partition's own insertion.
The SRAM clock pins hang on the register tree rather than on an early macro tree,
because hold buffers on the 3,192 SRAM inputs would otherwise add about 16,000
cells. mem_hi_clk and mem_lo_clk run on matched parallel spines to the eight
switches, so the two sources reach each switch within a few ps and the switch
output meets the AXI port registers with the same skew from either source.

The clock targets are given below.

==================================  =========
Target                              Limit
==================================  =========
Skew, core_clk over the hierarchy   100 ps
Skew, each channel clock            80 ps
Insertion, core_clk                 600 ps
Insertion, channel clock (switch)   700 ps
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
checks the stitching.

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
read, the layer-end marker and core_rst_n. The flush may start and end in any cycle
that the message model allows.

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
6. wr_ready, slot_open, slot_gen and desc_flush are registered, and a partition's
   wr_valid uses the slot state of the same cycle.

Each rejected alternative gives a counterexample, and each became a test in
section 12.

==================  =================================================  ==========================================  =====================
Alternative         Counterexample                                     Decision                                    Test
==================  =================================================  ==========================================  =====================
Each partition      Channel 1 enters reset, a descriptor is            The top controls the flush                  mem_reset_staggered
flushes itself on   broadcast, channel 0 enters reset later: the two
its own reset       count different sequences and a word of the old
                    cluster lands in the new cluster's slot
Controllers switch  Channel 0 holds a beat with axi_rready 0 waiting   Each controller switches alone, after       switch_blocked_beat
together            for channel 1's words, channel 1 has stopped for   completing an offered beat
                    the switch: deadlock
mem_rst_n shorter   The top sees the pulse and ends the flush while    Minimum length covers the slowest channel   mem_reset_min_length
than a channel's    a channel never saw it: a stale second beat        and its stat_ch_ready path (section 4.1)
synchronizer        reaches the emptied packer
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

A Python reference model computes scores, selection,
descriptors, addresses, tile rows, position words, markers and status counters.
The self-checking top-level testbench cfe_top_tb is written from the interface
reference by someone other than the RTL's author. Its memory controllers are bench
models whose read data is a function of channel and address, and every run compares
tiles, rows, position words, markers and status counters with the model. It has at
most twelve runs, under 40 s together.

=====================  =================================================================================
Run                    Content
=====================  =================================================================================
workload               sustained high-rate traffic, random in-order latency up to 3 x TRACKER_ENTRIES,
                       FIGURE tile_rate_pct (goal >= 95), activity for power
score                  nothing selected, FIGURE score_cycles_per_cluster (goal <= 4.0)
low_rate               every channel on mem_lo_clk
mixed_rates            channels on both clocks, set-point switches under traffic by the controller rule,
                       including switch_blocked_beat
errors                 error responses and a misplaced RLAST, checked in ERRORS, data still delivered
budgets                budgets, thresholds at and beyond the score range (-524,288 to 524,288), an
                       empty layer (marker alone)
tables                 table loads over APB while scoring
core_reset             core_rst_n alone in mid-traffic, an access in the first cycle after it, and in
                       each cycle of an APB read and write
mem_reset              mem_rst_n alone in mid-traffic, during a drain at several rows and with mixed
                       rates, an access in the first cycle after it; includes mem_reset_staggered,
                       drain_back_to_back, early_next_cluster and flush_first_cycle_write
apb_reset              apb_rst_n alone during an access, an access in the first cycle after it
reset_lengths          each reset at its minimum length, alone and together, from a random start state,
                       stepped through each cycle of a transfer between clocks; includes
                       mem_reset_min_length
=====================  =================================================================================

The fixed latencies of section 6.2 are assertions in every run. The partition bench
fetch_channel_tb runs full rate at L_max and one cycle beyond (FIGURE lines), error
and RLAST checks, core and memory resets in mid-traffic, desc_flush and slot
gating. The switching test switch_tb makes 100 set-point switches per partition at
random phase under traffic and checks that no beat is lost or duplicated and that no
pulse on ch_clk is shorter than 0.5 ns.

The project's own scripts cover a scan shift simulation through every chain, a
four-state Icarus run in which no control output is unknown after reset, flat
timing of the hierarchy in sta, a check of the placed design and flow settings
against the floorplan and scan targets, and the targets that sign-off does not
measure (utilization, gaps, skew, insertion, SLVT share).

12.2 Named tests
----------------

The tests below come from the design review and the models. Each names the run that
holds it.

========================  ==============================================================  =============
Test                      Stimulus and check                                              Run
========================  ==============================================================  =============
mem_reset_staggered       mem_rst_n is asserted while the channels run on both clocks     mem_reset
                          and the selector has clusters to broadcast. After the flush
                          every tile matches the model and none mixes two clusters.
switch_blocked_beat       A set-point switch is requested on a channel whose offered      mixed_rates
                          beat waits with axi_rready 0 for a slot that a slower channel
                          must fill. Every channel completes and no beat is lost.
mem_reset_min_length      mem_rst_n is asserted for exactly 16 ns with a channel on       reset_lengths
                          mem_lo_clk, also while that channel's clock switch is in
                          progress.
drain_back_to_back        The last word of cluster n + 1 is accepted while cluster n      mem_reset
                          drains, so that n + 1 starts in the cycle after the last row
                          of n. The rows of both tiles are checked.
early_next_cluster        One pair's channels run fast and the others slow, so words of   mem_reset
                          cluster n + 2 wait for the slot that n drains. The rows of n
                          are checked.
flush_first_cycle_write   A word handshake falls in the first cycle of a memory-reset     mem_reset
                          flush. The tiles after the flush match the model.
========================  ==============================================================  =============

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
Cells, partition / top                      <= 40,000 / 36,000         signoff
==========================================  =========================  ==================================
