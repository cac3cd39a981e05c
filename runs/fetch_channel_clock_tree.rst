==========================================
fetch_channel: clock tree and global route
==========================================

Both runs start from placement fc-place-128b (16,102 cells) in the work folder
build/fetch_channel_be. The tree is built by TritonCTS with sink clustering,
against M5's wire resistance (set_wire_rc -clock -layer M5), and the
constraints are read again on the built tree before repair (post_cts.tcl).
Repair sees both corners, with a hold margin of 10 ps.

Run fc-cts-a
============

The tree has 585 clock buffers and 9 delay buffers. Clock arrival at the
registers, with placement parasitics and the 5% derates, is given below.

==============  ==================  ==================
Clock           slow, early-late    fast, early-late
==============  ==================  ==================
core_clk        166 to 217 ps       95 to 130 ps
mem_hi_clk      219 to 286 ps       128 to 167 ps
==============  ==================  ==================

At the slow corner with late derate, the free registers on ch_clk arrive at
254 to 266 ps and those behind the sixteen beat FIFO gates at 272 to 286 ps.
On core_clk every group lies between 203 and 217 ps.

Hold repair found 2,616 endpoints under the 10 ps margin at the fast corner,
most of them scan inputs. A chain hop from a free register to a gated one
is typical::

  129.47 ^ u_rpath/beat_data[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   28.39  157.86 v u_rpath/beat_data[11]$_DFF_P_/QN
  164.59 ^ u_beat_fifo/g_entry[2].entry_data[14]$_DFF_P_/CLK
   -19.69   slack (VIOLATED)

The QN-to-SI hop has 28 ps against a 5 ps hold time, 8 ps of uncertainty and
the 10 ps margin, so any two registers whose clock paths part near the root
lose the rest to the derates alone, skew or not. A tree of BUFx12 alone left
2,459 such endpoints and the same spread, so the stock buffers were kept and
the scan hops were buffered: 3,013 hold buffers, 7.6% more area (2,896 um2,
63%). Eight setup endpoints were repaired by sizing, to +0.9 ps.

Run fc-grt-a and fc-grt-b
=========================

Global routing left no overflow. Setup repair on the routed guides removed
three buffers and resized eleven cells, and the flow's report then showed 152
slew violations, 146 of them at SE pins and the rest at buffer inputs::

  u_beat_fifo/g_entry[0].u_gate/u_icg/SE  320.00  364.20  -44.20 (VIOLATED)
  place1878/Y (BUFx5_ASAP7_75t_L): 77 loads, 91 to 110 fF

The stock step runs its electrical repair ahead of timing repair only. Run
fc-grt-b repeats it afterwards (global_route_post.tcl), which buffered three
nets with five cells.

===================================  ==========  ==========
Figure                               fc-grt-a    fc-grt-b
===================================  ==========  ==========
Overflow                             0           0
Routing usage M2 / M3                45% / 42%   45% / 42%
Setup WNS, mode flow, slow           +1.6 ps     +1.6 ps
Hold buffers added                   91          91
Slew violations at the slow corner   152         0
===================================  ==========  ==========

Global routing took 230 s, 139 s of it in pin access. Slew and timing were
read with global-route parasitics only. Detailed routing of fc-grt-a was
stopped in its third iteration (731 violations left) in favour of fc-grt-b.
