================================
Firozabad-CFE integration notes
================================

1 Block
=======

cfe_top is one hard macro with an outline of about 3:1. The outline is to be fixed
at RTL freeze from the floorplan being re-derived for the placed partition
(Firozabad-CFE specification, section 7.1.2). Its wide ports (3,001 pins)
sit on the south edge, where the eight memory controllers and the dense engine
abut. Clocks, resets, APB, test and scan use the west edge. The block routes
signals up to M7 and carries its power on M8 and M9 straps over the whole die. Its
ports, registers and behaviour are given in the Firozabad-CFE interface and
register reference.

2 Clocks
========

All clocks are asynchronous to each other. The table below gives what the block
expects of each.

==========  ======================  ==========  ==================================================
Clock       Source                  Frequency   Requirement at the pin
==========  ======================  ==========  ==================================================
core_clk    core PLL                1.0 GHz     Shared with the dense engine. Balanced inside the
                                                block to 100 ps skew and 600 ps insertion.
mem_hi_clk  memory PLL              1.0 GHz     Reaches all eight switches. Runs whenever any
                                                channel may be at the 8,000 MT/s set point and
                                                during mem_rst_n.
mem_lo_clk  memory PLL              500 MHz     Reaches all eight switches. Runs whenever any
                                                channel may be at the 4,000 MT/s set point.
apb_clk     management controller   100 MHz     None beyond running during apb_rst_n.
scan_clk    test controller         100 MHz     Used only with test_mode = 1, for shift.
==========  ======================  ==========  ==================================================

Input and output budgets at the pins are 40% of the channel period on the AXI and
rate ports, 450 ps in and 500 ps out on the code port, 500 ps on the tile and
position ports, and 5.5 ns on APB. Setup uncertainty is 3% of each period and hold
uncertainty 8 ps. The engine must accept a tile row and a position word in every
cycle, because those ports have no ready.

3 Resets
========

Each reset is asynchronous, active low, and synchronized inside the block. A reset
may be applied alone or with the others, in any order. The table below gives each
one's minimum length and the assumptions the block makes about it.

==========  ==========  ======================================================================
Reset       Min length  Assumption
==========  ==========  ======================================================================
core_rst_n  16 ns       core_clk and every channel clock run during the reset.
mem_rst_n   16 ns       The same signal resets the memory controllers' AXI slaves, at the same
                        time as the block, so neither side keeps a transfer that the other has
                        dropped. mem_hi_clk runs during the reset.
apb_rst_n   80 ns       apb_clk runs during the reset. The management controller starts no
                        access until the reset has ended.
==========  ==========  ======================================================================

After a memory reset the block drops every cluster whose drain had not started,
counts the drops in DROPPED, and resumes on its own once all channels are ready.
Software need not reload anything, but the tiles of the dropped clusters do not
arrive, and the engine sees the layer-end marker with the number of tiles actually
delivered.

4 Controller switch rule
========================

Each memory controller changes its own channel's set point without waiting for the
others, in this sequence:

1. Stop offering new R beats and hold axi_arready at 0. A beat already offered stays
   offered until it is accepted, even while axi_rready is 0.
2. Once that beat is accepted, change rate_lo[i].
3. Wait until rate_ack[i] equals rate_lo[i].
4. Resume.

rate_lo[i] is sampled asynchronously. The switch never makes a pulse on the
channel clock shorter than 0.5 ns, and the controller must keep both memory clocks
running while any switch is in progress.

5 Pin order
===========

The south edge holds, west to east, for i = 0 to 7: channel i's AXI and rate pins
(182), then engine slice i (tile_data[128i +: 128], code_data[32i +: 32] and
pos_data[32i +: 32]). The engine control pins (code_valid, code_ready, code_layer,
tile_valid, tile_first, pos_valid, pos_last) sit in slices 3 and 4. Channel i's
AXI pins lie under partition i and engine slice i lies east of them, in and beside
the gap to the next partition. The west
edge holds the clocks, resets, APB, test_mode, scan_en, scan_in and scan_out. The
generated pin order file gives the exact position of every pin.

6 Views delivered
=================

The block is delivered with the views below, written by make handoff-cfe_top
from the top's final routed database into build/handoff/cfe_top. The block is
not signed off (Firozabad-CFE specification, section 13.4): the timing models
carry its routed arcs as they are, misses included.

========================  ==========================================================================
View                      Content
========================  ==========================================================================
cfe_top.gds               layout of cfe_top with the layout of the eight partitions merged
cfe_top.lef               abstract of cfe_top (written from the slow-corner session of mode high),
                          pins on the south and west edges, M8 and M9 supply
cfe_top_MODE_CORNER.lib   Liberty timing model for each mode (high, low, shift) and corner (slow,
                          typical, fast), each written in a session with that corner alone, with
                          the built trees' latency inside and no driving cell on the clock ports
cfe_top_MODE.sdc          the constraints of each mode as read for the model, with the built tree
cfe_top_pins.csv          pin order: every port with its edge, direction, layer and position in um
cfe_top.v                 Verilog netlist of cfe_top; fetch_channel's netlist is the partition's
                          6_final.v
cfe_top.spef              parasitics of the top's routing, one rule set for all corners
========================  ==========================================================================

Figures that rest on the SRAM macros' abstract or typical-only models are marked as
estimates in the run records.
