=====================================================
fetch_channel: detailed route and first layout checks
=====================================================

Run fc-route-a routes the database of fc-grt-b, and run fc-route-b routes the
database of fc-grt-c, which adds the input hold repair described below. Both
fill the rows with the platform's filler and decap cells, extract with the
platform's RCX rules and stream the GDS with KLayout.

Run fc-route-a
==============

Detailed routing converged in seven passes (6,065, 679, 415, 14, 1, 1 and 0
violations) in 21.7 minutes on 8 threads, at 68% utilization. Sign-off's
layout and decks groups passed on this database: no router violation, no DRC
marker outside the 14 rules that stock blocks break (16,034 stock markers),
LVS clean, 0.36% static drop. Timing passed in modes high and low but not at
the scan inputs in mode shift::

  fail hold/shift/SS: -0.028207 ns (at least 0), scan_in[1] to
       u_walker/walk_stripe[18]$_DFFE_PP_/SI; 1 of 8823 endpoints miss
  FF: scan_in[1] -25.3 ps, core_rst_n to u_core_reset_sync/u_sync/meta -2.3 ps

The flow times scan_in against core_clk, so the hop from scan_in[1] into the
ch_clk chain is a crossing there, with its hold check cut by the crossing's
false path, and core_rst_n into its ch_clk synchronizer is the same. Mode
shift times every input against scan_clk at the mean arrival over both trees,
and the first flop of the ch_clk chain is clocked at 243 ps against a
reference of 206 ps at the slow corner.

A repair on the routed database (hold buffers, incremental global route and
a second detailed_route in a fresh session) was tried first. The router
reported over 500,000 violations and pins not reached on untouched nets, and
ended on signal 11. The repair was moved ahead of detailed routing instead
(input_hold.tcl, after the timing repair of the global-route step), where the
shift-mode input check is added with the same mean-arrival reference and
hold is repaired with the flow's 10 ps margin: 25 endpoints, 29 buffers, worst
hold at the inputs from -33.0 to +10.0 ps on global-route parasitics.

Sign-off figures of fc-route-a are listed below, with those of fc-route-b in
the sign-off record.

===============================  ==============
Figure                           fc-route-a
===============================  ==============
Setup WNS high / low / shift SS  +11.5 / +51.1 / +723.9 ps
Hold WNS high / low FF           +8.6 ps
Hold WNS shift                   -28.2 ps (SS)
Clock skew, latency              66.5 ps, 231 ps
Port skew                        39.6 ps
Placed cells, area               20,030, 3,101 um2
Utilization                      68.1%
Wire length                      83,692 um
Power (workload)                 8.69 mW
Static drop                      2.5 mV (0.36%)
DRC, router violations           0, 0
===============================  ==============
