=======================================
fetch_channel: placement at 128 entries
=======================================

Both runs take the partition through hierarchical synthesis, the scan swap
(4,377 SDFH flops, 48 synchronizer flops left plain), the 69.9 x 69.9 um
floorplan, the M5/M6 grid, timing-driven global placement, chain stitching
and detailed placement (scripts/ci_flow.sh --through detailed). Timing is
at the slow corner with ideal clocks, 5% derates and the specification's
uncertainty.

Run fc-place-128a left two endpoints short on mem_hi_clk. The worst paths
started at axi_rvalid, ran through the R path and the stripe walker, and
ended at the tracker's reserved count, 12 cells behind the 45% input budget
with one net of fanout 37. The margin was inside the 5% target for this
stage, so the RTL was left as it was.

Run fc-place-128b followed the Gray FIFO handshake change (the writer's
acknowledge held low during its own reset), which the four-state run called
for. Placement moved the same paths to positive slack.

======================================  ==============  ==============
Figure                                  fc-place-128a   fc-place-128b
======================================  ==============  ==============
Cells after synthesis                   16,479          16,417
Cells after placement (no taps) 16,181  16,102
Start utilization                       56.4%           56.4%
core_clk WNS (high)                     +177.7 ps       +146.0 ps
mem_hi_clk WNS (high)                   -9.4 ps         +17.2 ps
mem_hi_clk TNS (high)                   -9.7 ps         0.0 ps
mem_lo_clk WNS (low)                    +510.6 ps       +537.2 ps
SLVT share                              14.7%           14.7%
Run time to detailed placement          232 s           221 s
======================================  ==============  ==============

The constraint check found no unconstrained endpoint and no unmatched name
in modes flow, high and low. Mode shift was left to signoff --early, which
passed lock, placement, constrained, exceptions and sdc on the placed
database (30 of 30 sdc items). The floorplan check passed and caught each of
its four planted faults. Hold was not repaired at this stage.
