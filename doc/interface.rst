===============================================
Firozabad-CFE interface and register reference
===============================================

1 Conventions
=============

Every port is a scalar or a packed vector. Where a top port is replicated for the
eight fetch channels, channel i owns bits ``[W*i +: W]`` of the vector, W being the
width of one channel's signal. Data buses are little-endian, so byte b of a word
sits at bits ``[8*b+7 : 8*b]``. A handshake takes place at a rising clock edge at
which valid and ready are both 1. A valid signal, once asserted, is held with its
payload unchanged until the handshake. A reset of the valid's own domain ends it
(section 7). The only other exception is a partition's wr_valid, which falls one
cycle after desc_flush or core_rst_n is asserted (section 3).
Every output is driven from a register unless a table below says otherwise. The
fixed burst fields (axi_arlen, axi_arsize, axi_arburst and axi_araddr[5:0] of every
channel) are constant outputs tied at the top level, with no timing arc.

A reset is asserted when its port is 0. The state that a table gives "after reset"
is the state while the reset is asserted and in the first cycle after it ends.

2 Top-level ports (cfe_top)
===========================

2.1 Clocks, resets and test
---------------------------

The clocks are mutually asynchronous. The resets are asynchronous inputs and are
synchronized inside each clock domain that uses them, so each takes effect two to
three cycles of that domain's clock after it is asserted and ends two to three
cycles after it is released. core_rst_n reaches each channel's clock domain through
the core synchronizer and then the channel's own, and section 7 gives its delay
there.

=================  =====  ======  ============================================================
Port               Dir    Width   Description
=================  =====  ======  ============================================================
core_clk           in     1       1.0 GHz core clock
mem_hi_clk         in     1       1.0 GHz channel clock, 8,000 MT/s set point
mem_lo_clk         in     1       500 MHz channel clock, 4,000 MT/s set point
apb_clk            in     1       100 MHz management clock
scan_clk           in     1       100 MHz scan shift clock, used only when test_mode is 1
core_rst_n         in     1       Core-domain reset
mem_rst_n          in     1       Memory-side reset, shared with the memory controllers
apb_rst_n          in     1       APB bridge reset
test_mode          in     1       1 puts scan_clk on every clock root and holds every
                                  synchronized reset released; 0 in functional use
scan_en            in     1       Scan shift enable; 0 in functional use
scan_in            in     20      Scan chain inputs (16 in the partitions, 4 at the top)
scan_out           out    20      Scan chain outputs, constant 0 while scan_en is 0
=================  =====  ======  ============================================================

2.2 AXI4 read ports, per channel
--------------------------------

Each channel has one AXI4 read-address and read-data interface, clocked by that
channel's clock (mem_hi_clk when rate_lo[i] is 0, mem_lo_clk when it is 1). All
bursts of a channel use one AXI ID, which is not brought out, so the memory
controller returns them in issue order and never interleaves them. The values
after reset are those of mem_rst_n.

=================  =====  ==========  ==============  ==============================================
Port               Dir    Width       Reset           Description
=================  =====  ==========  ==============  ==============================================
axi_arvalid        out    8           0               Read address valid
axi_arready        in     8                           Read address ready
axi_araddr         out    8 x 32      none (valid     Byte address of the burst, 64-byte aligned
                                      only with
                                      axi_arvalid)
axi_arlen          out    8 x 8       3               Always 3 (four beats)
axi_arsize         out    8 x 3       4               Always 4 (16 bytes per beat)
axi_arburst        out    8 x 2       1               Always 1 (INCR)
axi_rvalid         in     8                           Read data valid
axi_rready         out    8           0               Read data ready
axi_rdata          in     8 x 128                     Read data
axi_rresp          in     8 x 2                       Read response: 2 (SLVERR) and 3 (DECERR) are errors
axi_rlast          in     8                           Last beat of a burst
rate_lo            in     8                           Set point: 0 selects mem_hi_clk, 1 selects mem_lo_clk
rate_ack           out    8           none, follows   Follows rate_lo once the channel clock has switched
                                      rate_lo
                                      (section 4.5)
=================  =====  ==========  ==============  ==============================================

2.3 Dense-engine ports (core_clk)
---------------------------------

The values after reset are those of core_rst_n.

==============  =====  ======  ===========  =========================================================
Port            Dir    Width   Reset        Description
==============  =====  ======  ===========  =========================================================
code_data       in     256                  Activation code, 32 signed INT8 values, value k at [8k+7:8k]
code_layer      in     3                    Layer whose clusters the code is scored against
code_valid      in     1                    Code valid
code_ready      out    1       0            Code ready
tile_data       out    1024    none (valid  Tile row; bits [256k+255:256k] come from tile buffer pair k
                               only with
                               tile_valid)
tile_valid      out    1       0            Tile row valid, on 256 consecutive cycles per tile
tile_first      out    1       0            First row (row 0) of a tile
pos_data        out    256     none (valid  Position word: 16 original positions of 16 bits,
                               only with    position j at [16j+15:16j]
                               pos_valid)
pos_valid       out    1       0            Position word valid
pos_last        out    1       0            Layer-end marker
==============  =====  ======  ===========  =========================================================

The tile and position ports have no ready, because the engine accepts a row in every
cycle.

2.4 APB (apb_clk)
-----------------

The port follows APB3 (AMBA 3 APB) with wait states and error response. The values
after reset are those of apb_rst_n.

=============  =====  ======  ======  =================================================================
Port           Dir    Width   Reset   Description
=============  =====  ======  ======  =================================================================
apb_psel       in     1               Select
apb_penable    in     1               Access phase
apb_pwrite     in     1               1 for a write
apb_paddr      in     12              Byte address; bits [1:0] are ignored
apb_pwdata     in     32              Write data
apb_prdata     out    32      0       Read data, valid with apb_pready in a read
apb_pready     out    1       0       Ready; low for wait states
apb_pslverr    out    1       0       Error, valid with apb_pready: address not in the register map
=============  =====  ======  ======  =================================================================

3 Partition ports (fetch_channel)
=================================

The partition has two clock domains, core_clk and ch_clk. Its AXI ports are the
channel's top-level AXI ports. Its other signal ports are in the core_clk domain and
are registered on the top side. The partition's parameter TRACKER_ENTRIES (128)
sets the number of outstanding bursts, and the top instantiates it without override.

=================  =====  ======  ===========  ============================================================
Port               Dir    Width   Reset        Description
=================  =====  ======  ===========  ============================================================
core_clk           in     1                    Core clock
ch_clk             in     1                    Channel clock, from the top's channel_clock_switch
core_rst_n         in     1                    Core reset, active low, already synchronized to core_clk
mem_rst_n          in     1                    Memory reset, active low, asynchronous; synchronized on ch_clk
test_mode          in     1                    Releases the internal reset synchronizers for scan
scan_en            in     1                    Scan shift enable
scan_in            in     2                    Scan chain inputs
scan_out           out    2       0            Scan chain outputs (0 in the RTL, stitched in the layout)
axi_*              -      -                    One channel's AXI read port, as in section 2.2 (ch_clk)
desc_valid         in     1                    Descriptor valid (one stripe of one cluster)
desc_ready         out    1       0            Descriptor queue not full. A partition takes up to
                                               seven descriptors while its AR port is blocked
desc_addr          in     32                   Stripe byte address, 4 KiB aligned
desc_flush         in     1                    Level: empty the descriptor queue and the packer,
                                               and set the cluster sequence count to 0
wr_valid           out    1       0            Tile word valid
wr_ready           in     1                    Tile word accepted (the pair arbiter's grant)
wr_slot            out    1       0            Slot of the word's cluster (sequence bit 0)
wr_row             out    7       0            Word index within the stripe, 0 to 127
wr_data            out    256     none (valid  Tile word
                                  only with
                                  wr_valid)
slot_open          in     2                    Slot s is open for writes
slot_gen           in     2                    Generation of the cluster that slot s is open for
stat_ch_ready      out    1       0            Channel side out of reset and both FIFOs' reset
                                               handshakes done
stat_resp_err      out    1       0            One-cycle pulse per beat with an error response
stat_last_err      out    1       0            One-cycle pulse per burst whose RLAST was misplaced
=================  =====  ======  ===========  ============================================================

The partition counts the descriptors it accepts, from 0 after a core reset or a
flush. The n-th descriptor is cluster sequence n (two bits, wrapping). Its stripe
goes to slot n[0], and its words may be written only while slot_open[n[0]] is 1 and
slot_gen[n[0]] equals n[1]. The partition checks a word against the slot state of
the previous cycle when it loads it, and holds a presented word until it is granted
or withdrawn. desc_flush and core_rst_n act at the edge that samples them, so
desc_ready and wr_valid fall one cycle after either is asserted, and the top
discards a word granted in that cycle. They then stay 0 while either lasts, and
beats that reach the packer during desc_flush are discarded. A word that is waiting
for wr_ready when desc_flush or core_rst_n is asserted is withdrawn and never
written.

4 Function at the ports
=======================

4.1 Scoring and selection
-------------------------

A code is accepted by a handshake on code_valid and code_ready. code_layer selects
the layer L, whose registers (section 5) are sampled when the code enters the code
register (see below). The clusters of layer L are FIRST to FIRST + COUNT - 1, taken
in that order, modulo 512. Cluster c's score is the sum over k = 0 to 31 of weight k
of predictor row c times value k of the code, both signed INT8, as a signed 21-bit
value. Weight k of a predictor row sits at row bits [8k+7:8k]. Cluster c is selected
when its score is at least THRESHOLD (signed 32-bit compare) and fewer than BUDGET
clusters of this layer have been selected. Every cluster of the layer is scored,
even after the budget is used. Scoring proceeds at one cluster per 4 core cycles,
also across layers: with the next code waiting at the port, a layer of n clusters
takes 4n core cycles, and a layer with none takes 4. A selected cluster that cannot
be broadcast stalls the scorer. No cluster is
dropped except by a memory reset.

An accepted code passes through an input register into the code register, which
holds it until the first row of its layer is loaded, or until the end token of a
layer with no cluster. It enters the code register at the edge after the handshake
when the code register is empty. A code accepted while the code register is full
moves into a wait register at the edge after the handshake. It enters the code
register at the edge at which the code ahead of it leaves, or at the next edge
after a layer with no cluster. Codes are scored in the order of their handshakes.

code_ready is driven from a register and does not depend on code_valid of the same
cycle. It is 0 while the core side is in reset and while the wait register holds a
code, and 1 in every other cycle. A handshake reaches the scorer one cycle after its
edge, so code_ready is still 1 at the edge after the handshake that fills the wait
register. A code accepted at that edge waits in the input register until the wait
register passes its code on, and at most three codes are therefore held behind the
port. Any spacing of code_valid is taken at the port without loss of scoring
cycles: a code offered no later than 4n core cycles after the previous handshake,
for a previous layer of n clusters (4 for a layer with none), keeps the scorer at
one cluster per 4 core cycles.

4.2 Fetch
---------

Each selected cluster is broadcast as one descriptor to all eight channels in a
cycle in which all eight have desc_ready. The stripe address is
LAYER_BASE + ((c - FIRST) mod 512) x 4096, modulo 2^32. Channel i reads its stripe
as 64 bursts, in order, at stripe address + 64 x b for b = 0 to 63, each with
ARLEN 3, ARSIZE 4 and ARBURST INCR. Beat j of burst b holds bytes 64b + 16j to 64b + 16j + 15 of the
stripe. The channel counts beats itself, so a burst is always 4 beats. An RLAST on
any beat but the fourth, or its absence on the fourth, counts one RLAST error for
the burst. A response of SLVERR or DECERR counts one response error for that beat.
In both cases the beat's data is still written. An error is counted when the
partition's packer puts the beat into a tile word. Beats discarded before that, by
desc_flush or by a core reset, are not counted.

The channel issues bursts whenever its tracker has a free entry. The tracker
reserves an entry when the AR register loads, one cycle before the earliest AR
handshake, and frees it at the edge of the handshake of its burst's first beat.
Beats that wait for a slot back up in the beat FIFO (16 entries) and then through
axi_rready. Let L be the read latency in channel cycles, counted from the edge of
the AR handshake to the edge of the first beat's handshake. With a latency of at
most L_max = 4 x TRACKER_ENTRIES - 1 (511 channel cycles at TRACKER_ENTRIES = 128),
the channel sustains one burst every 4 channel cycles. At L_max + 1 it no longer
keeps full rate. The bound is derived in the Firozabad-CFE specification,
section 6.1.

4.3 Tile buffer and tile port
-----------------------------

Tile buffer pair k (k = 0 to 3) has two slots, each one 256 x 256 SRAM. Row r of a
cluster's tile in pair k is word r of channel 2k's stripe for r < 128, and word
r - 128 of channel 2k+1's stripe otherwise. Word w of a stripe is bytes 32w to
32w + 31 of the stripe (beats 2w and 2w+1 of burst w/2, the earlier beat in the low
half).

Cluster sequence n is written to slot n[0]. A slot accepts the writes of cluster n
only after cluster n - 2 has been drained from it. Cluster n is drained when all
eight stripes are written and the drain of cluster n - 1 has finished, so tiles
leave in selection order. A drain puts out rows 0 to 255 on 256 consecutive cycles
with tile_valid = 1 and tile_first = 1 on row 0. Tiles can follow each other with
no idle cycle. In the cycle of row 0, pos_valid is 1, pos_last is 0 and pos_data is
cluster c's reorder-map row.

After the last cluster of a layer has been scored, and after every tile of that
layer has left, a layer-end marker goes out in a cycle with tile_valid = 0. It has
pos_valid = 1, pos_last = 1, pos_data[2:0] = the layer, pos_data[31:16] = the
number of tiles delivered for that layer, and all other bits 0. A layer with no
cluster selected (COUNT = 0, BUDGET = 0, or no score at the threshold) puts out the
marker alone. Markers are sent in the order of the codes, and a layer's marker
leaves before the first tile of any later code.

4.4 Fixed latencies
-------------------

The bounds below hold with the queues empty and a slot free. They are checked by
assertions in the top-level testbench.

===============================================  ==========================================
Path                                             Bound
===============================================  ==========================================
code handshake to axi_arvalid of the layer's     17 core cycles + 6 channel cycles when the
first selected cluster, at every channel         layer's first cluster is selected. Each
(predictor row read to AR valid, plus the input  cluster scored ahead of the first selected
and code registers)                              one adds 4 core cycles
tile read request to tile_data at the pins       5 core cycles
last beat of a cluster (at the last channel to   2 channel cycles + 17 core cycles
deliver it) to tile_first of that cluster, the
previous drain having finished
===============================================  ==========================================

4.5 Channel clock switch
------------------------

Each channel's clock comes from its own glitch-free switch. rate_lo[i] is
asynchronous. The switch stops the old clock after a low phase and then starts the
new one, so that no pulse on ch_clk is shorter than 0.5 ns. rate_ack[i] is
registered on the channel's own clock and equals rate_lo[i] once the new clock runs,
at most 4 cycles of the old clock and 5 of the new after rate_lo[i] changes.
The switch has no reset and follows rate_lo[i] through a memory reset, so the
channel side keeps a clock to see its reset. Because the controller is reset with
the channels, it must hold rate_lo[i] steady from the start of a switch until
rate_ack[i] follows, also across a memory reset.

The memory controller owns the sequence, which has four steps:

1. It stops offering new R beats and holds axi_arready at 0. A beat already
   offered stays offered until it is accepted, even while axi_rready is 0.
2. Once that beat has been accepted, it changes rate_lo[i].
3. It waits until rate_ack[i] equals rate_lo[i].
4. It resumes.

Each controller switches its own channel without waiting for the others. A beat
held while axi_rready is 0 needs only the other channels' words to open its slot,
and those channels never wait on this one, so no switch can hang. An AR that the
channel offers during the switch stays offered and is accepted after it. Beats
already in the beat FIFO are written during the switch as usual.

5 Registers
===========

Registers are 32 bits wide, at byte addresses. Fields not listed read 0 and ignore
writes. An address not in the table completes with apb_pslverr = 1, reads 0 and
changes nothing. Every register is 0 after core_rst_n, and apb_rst_n alone changes
none. The predictor and map tables keep their rows through every reset, and their
contents at power-up are undefined. Values are sampled by the core side when a code
enters the code register (section 4.1), so a write to a layer's registers takes
effect from the next code for that layer that enters it.

=====================  ======  ======  =======================================================
Register               Offset  Access  Fields
=====================  ======  ======  =======================================================
LAYER_THRESHOLD[L]     0x000   RW      [31:0] signed threshold; layer L at offset + 0x20 x L
LAYER_BUDGET[L]        0x004   RW      [9:0] most clusters selected (0 to 512)
LAYER_FIRST[L]         0x008   RW      [8:0] first cluster
LAYER_COUNT[L]         0x00C   RW      [9:0] cluster count (0 to 512)
LAYER_BASE[L]          0x010   RW      [31:12] weight base address; [11:0] read 0
TABLE_INDEX            0x100   RW      [8:0] cluster; [16] table: 0 predictor rows, 1 map
TABLE_CTRL             0x104   WO      write [0] = 1: write the staging words to the table
                                       row, then add 1 to TABLE_INDEX[8:0] (wrapping);
                                       write [1] = 1: read the row into the staging words.
                                       Reads 0.
TABLE_DATA[w]          0x120   RW      staging word w = 0 to 7 at 0x120 + 4w; row bits
                                       [32w+31:32w]
STATUS                 0x200   RO      [0] scoring a layer, [1] memory-reset flush,
                                       [2] draining
DROPPED                0x204   RO      clusters dropped by memory resets (wraps)
TILES                  0x208   RO      tiles delivered (wraps)
LAYERS                 0x20C   RO      layer-end markers sent (wraps)
SELECTED               0x210   RO      clusters selected (wraps)
ERRORS[c]              0x220   RW      channel c at 0x220 + 4c: [15:0] response errors,
                                       [31:16] RLAST errors, each saturating at 0xFFFF;
                                       any write clears both
=====================  ======  ======  =======================================================

The APB access to TABLE_CTRL completes after the SRAM access. A write with both
bits 1 does the write and not the read. Table accesses use SRAM cycles that scoring
and draining leave free, so they also complete while a layer is being scored. BUDGET
and COUNT above 512 are outside this contract.

6 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one address or
resource.

=====================================  =========================================================
Requests                               Outcome
=====================================  =========================================================
APB table write and scorer read of     Either the old or the new row is used: the order is
the same predictor or map row          free. Software loads a layer's rows while that layer is
                                       idle.
APB write to a layer register while    The code in progress keeps the values sampled when it
that layer is scored                   entered the code register. The next code for the layer
                                       uses the new ones, also when it was accepted before the
                                       write and still waits in the wait or input
                                       register.
APB write to ERRORS[c] in the cycle    The clear wins and that cycle's error is not counted.
of an error count
APB read of a counter in the cycle     Either value is returned: the order is free.
it changes
Two channels of one pair with a        The pair takes one word per core cycle. When both hold a
word each                              word, grants alternate, so neither waits for more than
                                       one word of the other.
A word of cluster n + 2 and the        The slot stays closed to cluster n + 2 (slot_gen differs)
drain of cluster n from its slot       until the drain has read its last row. Writes never meet
                                       a drain in one SRAM.
Fill of one slot and drain of the      Both proceed in the same cycle, because they use
other slot of a pair                   different SRAMs.
Rate switch and traffic                The controller follows section 4.5. No beat is lost or
                                       duplicated and the tracker, beat FIFO and packer keep
                                       their contents across the switch.
Broadcast and one channel without      The broadcast waits until all eight channels have
desc_ready                             desc_ready. No channel takes a descriptor alone.
A reset and a transfer in progress     Section 7 gives the outcome for each reset and port.
=====================================  =========================================================

7 Resets
========

Each reset acts alone as the table below gives. Its minimum length is the shortest
assertion that the design must handle, derived in the Firozabad-CFE specification,
section 4.1. No port
accepts a transfer while the logic behind it is in reset.

=============  ===========  ================================================================
Reset          Min length   Effect of this reset alone
=============  ===========  ================================================================
core_rst_n     16 ns        Core-side logic, table control, tile buffer state and registers
                            reset, the TABLE_DATA staging words included. code_ready and
                            apb_pready stay 0. Each channel stops issuing, keeps axi_rready
                            at 1 and discards the beats of bursts issued before the reset
                            until none is outstanding. An AR already offered is completed
                            and its beats are discarded. Each channel offers no new AR later
                            than 3 core_clk plus 3 channel cycles after the assertion, and
                            keeps axi_rready at 1 from at most 4 core_clk plus 5 channel
                            cycles after it. When core_rst_n is asserted with apb_rst_n, as
                            at power-up, it must stay asserted until at least 50 ns after
                            apb_rst_n is asserted.
mem_rst_n      16 ns        Channel sides and the memory controllers' AXI slaves reset
                            together (an integration assumption). The top stops broadcasting,
                            empties every descriptor queue, lets a drain that has started
                            finish all 256 rows, drops every other undrained cluster, counts
                            the drops in DROPPED, and resumes from cluster sequence 0 in every
                            channel once all eight channels report stat_ch_ready, each after
                            it has been seen low since the assertion, and its own
                            synchronized mem_rst_n is released. No partly written tile is
                            shown.
apb_rst_n      80 ns        APB bridge only. Registers keep their values. An access in flight
                            completes in the core domain and its response is dropped. An
                            access is in flight once the bridge has sampled its access phase
                            with the core side out of reset. The APB master is reset with the
                            bridge and does not repeat an access after apb_rst_n.
=============  ===========  ================================================================

Every Gray FIFO between clocks is cleared on both sides by a reset of either domain,
through a handshake that holds both sides until both pointers and their
synchronized copies are zero.

The table below gives the outcome of each reset for a transfer that it meets.

=====================================  =========================================================
Transfer met by a reset                Outcome
=====================================  =========================================================
Code handshake, core_rst_n             The code is lost. code_ready is 0 until the core side
                                       leaves reset.
Tile drain, core_rst_n                 The drain stops. tile_valid and pos_valid are 0 from the
                                       cycle in which the synchronized reset is asserted.
Tile drain, mem_rst_n                  The drain delivers all 256 rows. Only clusters whose
                                       drain has not started are dropped.
AR or R handshake, mem_rst_n           Abandoned on both sides, since the controller's AXI slave
                                       resets with the channel.
AR or R handshake, core_rst_n          Completed. The beats of every burst issued before the
                                       reset are accepted and discarded.
Descriptor handshake, mem_rst_n        The descriptor is dropped with its cluster. desc_flush
                                       clears the queue.
APB access, core_rst_n                 apb_pready stays 0 until the core side leaves reset. The
                                       access is carried out exactly once, before or after the
                                       reset: the order is free. A read returns either the value
                                       before the reset or the reset value.
APB access, apb_rst_n                  The bridge drops the response. The core side completes
                                       the access, so a write takes effect.
Access in the first cycle after any    Accepted and carried out as in normal operation.
reset ends
=====================================  =========================================================
