======================================
fetch_channel: first full sign-off run
======================================

Run fc-route-b is the database of this record: fc-grt-c (the input hold
repair of input_hold.tcl, then the electrical repair) routed with no
violation left after seven passes in 20.5 minutes on 8 threads, filled,
extracted and streamed. The views were then written in two sessions, one
corner each (write_views.tcl). The full run was::

  signoff run signoff/fetch_channel.toml -j 7 --out build/signoff/fetch_channel

It took 5.5 minutes. Twenty-six checks passed and seven had nothing to judge
(frozen, macros, antenna, rebuilt, levels, goals, faults). The one failure is
the record check, which needs a row of figures that is written by a run with
--record::

  ERROR record  0 of 1 items passed
        error run: runs/signoff.csv has no row for fetch_channel

With that row listed in signoff/pending, a second full run on the same files
(7.6 minutes, -j 8) gave SIGNOFF OPEN with the same figures.

The figures of the run are given below, at the slow corner for setup and the
fast corner for hold. Every setup slack is positive, so TNS is 0 in each mode.

==========================  ============  ============  ============
Figure                      high          low           shift
==========================  ============  ============  ============
Setup WNS (SS)              +13.6 ps      +52.3 ps      +723.3 ps
Hold WNS (FF)               +8.4 ps       +8.4 ps       +8.4 ps
Hold WNS (SS)               +27.3 ps      +27.3 ps      +27.3 ps
==========================  ============  ============  ============

The mean clock arrival at the registers, which is the insertion delay inside
the partition, is 186 ps on core_clk, 231 ps on the channel clock and 224 ps
on scan_clk at the slow corner, and 109, 137 and 132 ps at the fast corner.

The layout figures do not depend on the mode.

==========================  ==================================
Figure                      fc-route-b
==========================  ==================================
Placed cells                20,059 (2,320 SLVT, 11.6%)
Cell area, utilization      3,103 um2, 68.1% of 4,589 um2
Clock skew, port skew       67.0 ps, 40.3 ps
Clock slew (TT)             21.8 ps
Wire length, vias           83,762 um, 190,031
Router violations, DRC      0, 0 (16,049 stock markers)
Global-route overflow       0
Power (workload)            8.70 mW (clock 3.06 mW)
Static drop                 2.5 mV (0.36%)
==========================  ==================================

The shift-mode hold at scan_in[1], -28.2 ps in fc-route-a, is met. The flow's
own report at the end of routing gave +12.9 ps of setup in mode flow with no
slew, capacitance, setup or hold violation.

The views (LEF abstract, fetch_channel_slow.lib and fetch_channel_fast.lib in
build/fetch_channel_be/views) were read back only by comparing arcs: the fast
view gives 196 ps from ch_clk to axi_arvalid against 327 ps in the slow one.
Written with the driving cell left on the clock ports, the fast view gave
208 ps for the same arc and 80.2 ps of hold at axi_rvalid against 68.4 ps, so
the cell would have added about 12 ps to every arc. Flat timing of the top
with these views was not run.

Recorded run
============

A third full run with --record wrote the figures to runs/signoff.csv. With
the record row removed from signoff/pending, a fourth full run on the same
database (signoff run signoff/fetch_channel.toml -j 8) ended::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fetch_channel: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults

The partition's views for the top were then written again by
make views-fetch_channel from that database.
