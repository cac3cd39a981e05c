run,date_utc,rtl_commit,level,stage,setup_wns_high_ps,setup_tns_high_ps,setup_wns_low_ps,hold_wns_ps,overflow,drc,cells,area_um2,record
fc-synth-64,2026-12-22 20:15,19631be,fetch_channel,synthesis,,,,,,,13094,1894.6,fetch_channel_tracker_entries.rst
fc-place-128a,2026-12-22 21:23,a0c559b,fetch_channel,detailed placement,-9.4,-9.7,+177.7,,,,16181,,fetch_channel_placement.rst
fc-place-128b,2026-12-22 21:55,90964d8,fetch_channel,detailed placement,+17.2,0.0,+146.0,,,,16102,2629.0,fetch_channel_placement.rst
fc-cts-a,2026-12-22 22:40,90964d8,fetch_channel,clock tree and hold repair,,,,,,,,,fetch_channel_clock_tree.rst
fc-route-a,2026-12-22 23:20,90964d8,fetch_channel,detailed route,,,,-28.2 (shift),0,0,,,fetch_channel_route.rst
fc-route-b,2026-12-22 23:55,90964d8,fetch_channel,routed with full sign-off run,+13.6,0.0,+52.3,+8.4,0,0,20059,3103.3,fetch_channel_signoff.rst
top-place-1,2026-12-22 22:28,b529451,cfe_top,detailed placement (no repair),-267.3,-28700,-337.6,,,,51147,,cfe_top_placement.rst
top-synth-2,2026-12-22 23:43,471bef5,cfe_top,synthesis,,,,,,,45661,6223.9,cfe_top_placement.rst
top-place-2a,2026-12-22 23:26,471bef5,cfe_top,global placement (failed EST-0104),,,,,,,,,cfe_top_placement.rst
top-place-2b,2026-12-22 23:33,471bef5,cfe_top,detailed placement (repair stopped),,,,,,,,,cfe_top_placement.rst
top-place-2,2026-12-22 23:52,471bef5,cfe_top,detailed placement and setup repair,-0.9,-0.9,-29.2,,,,53177,7770.8,cfe_top_placement.rst
top-place-3,2026-12-23 00:15,6090b24,cfe_top,detailed placement and setup repair,-19.7,-30.5,-19.8,,,,53108,7681.5,cfe_top_placement.rst
top-cts-a,2026-12-23 01:50,6090b24,cfe_top,clock tree and repair (stopped RSZ-0060),,,,,,,,,cfe_top_clock_tree.rst
top-cts-b,2026-12-23 02:55,6090b24,cfe_top,clock tree with macro taps (stopped RSZ-0060),,,,,,,,,cfe_top_clock_tree.rst
top-cts-c,2026-12-23 03:33,6090b24,cfe_top,clock tree with gate clones and repair,,,,-199.0 (flow mode),,,75134,,cfe_top_clock_tree.rst
top-grt-a,2026-12-23 04:05,6090b24,cfe_top,global route (stopped),,,,,,,,,cfe_top_route.rst
top-grt-b,2026-12-23 04:34,6090b24,cfe_top,global route (stopped),,,,,,,,,cfe_top_route.rst
top-grt-c,2026-12-23 04:47,6090b24,cfe_top,global route,,,,,26725,,,,cfe_top_route.rst
top-cts-d,2026-12-23 09:20,6090b24,cfe_top,clock tree with channel clock registers and repair,-369.0 (flow mode),,,-197.6 (flow mode),,,,,cfe_top_clock_tree.rst
top-grt-d,2026-12-23 09:58,6090b24,cfe_top,global route with stock repair (stopped in hold repair),-412.7 (flow mode),,,,0,,,,cfe_top_route.rst
top-grt-e,2026-12-23 10:12,6090b24,cfe_top,global route with electrical repair only,,,,,0,,,,cfe_top_route.rst
top-route-a,2026-12-23 09:05,6090b24,cfe_top,detailed route and GDS,,,,,0,0,74178,9757.0,cfe_top_signoff.rst
top-signoff-a,2026-12-23 09:57,6090b24,cfe_top,full sign-off run (SIGNOFF FAIL),-243.1,-9484,-243.1,-123.2,0,0,74178,9757.0,cfe_top_signoff.rst
top-eco-a,2026-12-23 11:37,6090b24,cfe_top,repair round on the routed top (stopped in incremental global route),,,,-10.0 (flow mode; before routing),,,,,cfe_top_signoff.rst
top-signoff-b,2026-12-23 13:08,6090b24,cfe_top,full sign-off run with --record (top-route-a layout),-243.1,-9484,-243.1,-123.2,0,0,74178,9757.0,cfe_top_signoff.rst
top-eco-b,2026-12-23 13:10,6090b24,cfe_top,repair round (incremental detailed route stopped; placement kept),-324.1 (flow mode),-2331.5 (flow mode),,-10.0 (flow mode; before routing),97,,,,cfe_top_signoff.rst
top-signoff-c,2026-12-23 15:21,6090b24,cfe_top,full sign-off run of top-eco-b (SIGNOFF FAIL; worse than top-route-a),-378.5,,-378.5,-118.8,511,0,77836,10140.8,cfe_top_signoff.rst
top-eco-c,2026-12-23 16:59,6090b24,cfe_top,repair round without clock-wire buffers (detailed route stopped at 20 violations),-317.3 (flow mode),,,-11.4 (flow mode; before routing),798,,,,cfe_top_signoff.rst
top-tree-a,2026-12-23 18:25,6090b24,cfe_top,designed clock distribution: LVT trunk (tree stage only),,,,,,,,,cfe_top_clock_tree.rst
top-tree-b,2026-12-23 18:35,6090b24,cfe_top,designed clock distribution: SLVT trunk (tree stage only),,,,,,,,,cfe_top_clock_tree.rst
top-tree-c,2026-12-23 18:40,6090b24,cfe_top,gates amid their registers (tree stage only; dropped),,,,,,,,,cfe_top_clock_tree.rst
top-tree-d,2026-12-23 18:50,6090b24,cfe_top,SRAM-channel gate copies (tree stage only),,,,,,,,,cfe_top_clock_tree.rst
top-cts-e,2026-12-23 19:10,13043e2,cfe_top,clock tree and repair (stopped RSZ-0060 in hold repair),,,,-120.8 (flow mode),,,,,cfe_top_clock_tree.rst
top-tree-e,2026-12-23 19:27,13043e2,cfe_top,regions on the partition pitch and SRAM foot taps (tree stage only),,,,,,,,,cfe_top_clock_tree.rst
top-tree-f,2026-12-23 19:35,13043e2,cfe_top,ICGx4 SLVT gate copies and root taps (tree stage only),,,,,,,,,cfe_top_clock_tree.rst
top-cts-f,2026-12-23 19:50,13043e2,cfe_top,clock tree and repair on top-tree-f's tree,-151.6 (high),-479.3,,-119.7,,,,,cfe_top_clock_tree.rst
top-grt-f,2026-12-23 20:40,13043e2,cfe_top,global route and hold repair (stopped RSZ-0060 after 4207 buffers),,,,-123.8 (flow mode),0,,,,cfe_top_clock_tree.rst
top-tree-g,2026-12-23 19:52,13043e2,cfe_top,one gate copy per partition gap; tree and repair,,,,-59.0 (flow mode),,,,,cfe_top_clock_tree.rst
top-cts-g,2026-12-23 19:58,13043e2,cfe_top,clock tree (top-tree-g) and repair,-343.3 (flow mode),,,-59.0 (flow mode),,,,,cfe_top_closure.rst
top-grt-g,2026-12-23 21:18,13043e2,cfe_top,global route and hold repair (3% bar),,,,-47.5 (flow mode),0,,,,cfe_top_closure.rst
top-route-b,2026-12-23 22:15,13043e2,cfe_top,detailed route and GDS,-202.4 (flat),-4442.3 (flat),-202.4 (flat),-101.5 (flat),0,,70942,9772.3,cfe_top_closure.rst
top-signoff-d,2026-12-23 22:40,13043e2,cfe_top,sign-off without drc and function checks (SIGNOFF FAIL),-202.4,,-202.4,-33.1,0,,70942,9772.3,cfe_top_closure.rst
fc-route-c,2026-12-24 03:18,685cba4,fetch_channel,clean-clone rebuild to GDS and full sign-off (make signoff; SIGNOFF PASS; repeats fc-route-b),+13.6,0.0,+52.3,+8.4,0,0,20059,3103.3,cfe_top_closure.rst
top-route-c,2026-12-24 05:17,685cba4,cfe_top,clean-clone rebuild to GDS (make signoff; repeats top-route-b),-202.4,-4248,-202.4,-33.1,0,0,70942,9772.3,cfe_top_closure.rst
top-signoff-e,2026-12-24 06:29,685cba4,cfe_top,full sign-off of top-route-c with drc (SIGNOFF FAIL on record),-202.4,-4248,-202.4,-33.1,0,0,70942,9772.3,cfe_top_closure.rst
top-cts-h,2026-12-24 04:04,685cba4+,cfe_top,clock tree with APB scan tap on the trunk and scan_in held outside shift,-4.3 (high),-21.7,,-59.0 (flow mode),,,,,cfe_top_closure.rst
top-place-op-a,2026-12-24 05:35,685cba4+,cfe_top,operand registers in a placement region (stopped RSZ-2008),,,,,,,,,cfe_top_closure.rst
top-grt-h,2026-12-24 05:10,5fe5873,cfe_top,global route with hold repair (3% bar) and electrical repair with margins,,,,-47.4 (flow mode),0,,,,cfe_top_closure.rst
top-route-d,2026-12-24 06:50,5fe5873,cfe_top,detailed route and GDS,-179.2,-2922,-179.2,-28.2,0,0,,,cfe_top_closure.rst
top-signoff-f,2026-12-24 07:30,5fe5873,cfe_top,sign-off of top-route-d with drc and --record (function checks from top-signoff-e),-179.2,-2940,-179.2,-28.2,0,,,,cfe_top_closure.rst
model-a,2026-12-24 06:45,5fe5873,cfe_top,hand-off models of top-route-c against flat timing (FAIL: models optimistic by up to 105 ps in hold),,,,,,,,,cfe_top_closure.rst
model-b,2026-12-24 08:04,5fe5873,cfe_top,hand-off models of top-route-d against flat timing (FAIL: up to 105.4 ps optimistic in hold),,,,,,,,,cfe_top_closure.rst
top-cts-i,2026-12-24 09:26,4714644,cfe_top,clock tree with regional root balance (stopped: buffers overshot),,,,,,,,,cfe_top_closure.rst
top-cts-j,2026-12-24 09:35,4714644,cfe_top,clock tree with regional root balance and gap scan-enable buffers,-292.5 (flow mode),,,-57.2 (flow mode),,,,,cfe_top_closure.rst
top-grt-i,2026-12-24 10:35,4714644,cfe_top,global route with hold and electrical repair (decided the operand slices),-358.2,-9880,,-19.3 (flow mode),0,,,,cfe_top_closure.rst
fc-route-d,2026-12-24 11:44,6c2dc60,fetch_channel,rebuild to GDS and full sign-off on a new machine (SIGNOFF PASS; repeats fc-route-b),+13.6,0.0,+52.3,+8.4,0,0,20059,3103.3,cfe_top_closure.rst
top-route-f,2026-12-24 13:44,6c2dc60,cfe_top,detailed route and GDS of the sliced operand register,-6.2,-12.2,-6.2,-14.1,0,0,73598,,cfe_top_closure.rst
top-signoff-g,2026-12-24 15:04,6c2dc60,cfe_top,full sign-off of top-route-f with --record (SIGNOFF FAIL on two stale pending rows; setup hold electrical open),-6.2,-12.2,-6.2,-14.1,0,0,73598,10000,cfe_top_closure.rst
flat-f,2026-12-24 14:20,6c2dc60,cfe_top,flat timing of top-route-f (skew 104.1 ps; hold -25.8 ps fast),-6.2,-12.1,-6.2,-25.8,,,,,cfe_top_closure.rst
model-c,2026-12-24 14:45,6c2dc60,cfe_top,hand-off models of top-route-f against flat timing (FAIL: up to 99.4 ps in hold; async inputs 628 ps),,,,,,,,,cfe_top_closure.rst
top-eco-d,2026-12-24 16:20,6c2dc60,cfe_top,repair round on top-route-f with moved scan taps (stopped: guide file predates the hold repair),,,,,,,,,cfe_top_closure.rst
top-eco-e,2026-12-24 17:57,6c2dc60,cfe_top,repair round with moved scan taps and a shift session (worse; not adopted),-181.7,-420.7,-181.7,-17.4,0,0,,,cfe_top_closure.rst
top-eco-f,2026-12-24 18:29,6c2dc60,cfe_top,repair round without tap moves (stopped: 2036 shift hold buffers; incremental route saw no change),+0.8 (session),,,+5.2 (session),,,,,cfe_top_closure.rst
top-eco-g,2026-12-24 18:55,6c2dc60,cfe_top,repair round with the incremental route open (stopped: GRT-0703 in setup repair),,,,,,,,,cfe_top_closure.rst
flat-g,2026-12-24 19:05,6c2dc60,cfe_top,flat timing of top-route-f with the boundary nets stitched (skew 109.1 ps; ch_clk3 707.0 ps in low),-17.5,-301.1,-6.2,-14.1,,,,,cfe_top_closure.rst
model-d,2026-12-24 19:50,6c2dc60,cfe_top,hand-off models of top-route-f against flat timing with stitched boundary nets (FAIL: up to 91.6 ps hold; async inputs 628 ps),,,,,,,,,cfe_top_closure.rst
top-eco-h,2026-12-24 20:11,6c2dc60,cfe_top,repair round with a fresh global route (timing better; slew 65/41/74 pins; not adopted),-2.9,-4.6,-2.9,-6.5,0,0,,,cfe_top_closure.rst
top-eco-i,2026-12-24 22:17,6cc8410,cfe_top,repair round with the electrical repair on its global route (slew 22/4/32 pins; not adopted),-2.3,,-2.3,-7.0,0,,,,cfe_top_closure.rst
top-eco-j,2026-12-24 22:40,6c2dc60,cfe_top,repair round routing only the changed nets (stopped: incremental global route opened after the edits routed none),+0.8 (session),,,+5.2 (session),,,,,cfe_top_closure.rst
top-eco-k,2026-12-24 23:35,6c2dc60,cfe_top,repair round with its edits applied under the incremental global route and the other nets' wires kept (adopted),+1.4,0.0,+8.3,+1.0,0,0,,,cfe_top_closure.rst
fc-route-e,2026-12-25 00:42,6c2dc60,fetch_channel,rebuild to GDS and full sign-off on a new machine (SIGNOFF PASS; repeats fc-route-d),+13.6,0.0,+52.3,+8.4,0,0,20059,3103.3,cfe_top_closure.rst
top-route-g,2026-12-25 02:36,6c2dc60,cfe_top,rebuild of top-route-f to GDS on a new machine (router violations 0),,,,,0,0,,,cfe_top_closure.rst
top-eco-l,2026-12-25 03:27,6c2dc60,cfe_top,rebuild of top-eco-k on top-route-g (same 82 cells and 163 nets; router violations 0),,,,,0,0,73676,,cfe_top_closure.rst
top-signoff-h,2026-12-25 04:14,6c2dc60,cfe_top,full sign-off of top-eco-l with --record (SIGNOFF OPEN: shift hold only),+1.4,0.0,+8.3,+1.0,0,0,73676,10011.6,cfe_top_closure.rst
flat-h,2026-12-25 04:21,6c2dc60,cfe_top,flat timing of top-eco-l with the boundary nets stitched (skew 109.1 ps; ch_clk3 707.0 ps in low),-17.5,-288.8,+4.6,-7.4,,,,,cfe_top_closure.rst
model-e,2026-12-25 04:37,6c2dc60,cfe_top,hand-off models of top-eco-l against flat timing (FAIL: up to 35.9 ps setup and 91.6 ps hold; async inputs 630 ps),,,,,,,,,cfe_top_closure.rst
fc-route-f,2026-12-25 06:26,9c1edb9,fetch_channel,partition with the channel clock lead in shift (set_min_delay on the channel-to-core crossings; SIGNOFF PASS; not adopted),+10.0,0.0,+51.5,+2.5,0,0,20727,3151.8,cfe_top_closure.rst
top-cts-j,2026-12-25 06:14,9c1edb9,cfe_top,tree stage only: scan taps from any trunk net (unbuffered; buffered; four trials),,,,,,,,,cfe_top_closure.rst
top-route-h,2026-12-25 08:38,9c1edb9,cfe_top,route on fc-route-f with scan taps from the trunk's centre (shift AXI hold at FF only channel 7 at -11.5 ps; not adopted),-66.4,,,-23.6,0,0,,,cfe_top_closure.rst
top-eco-m,2026-12-25 08:55,9c1edb9,cfe_top,repair round on top-route-h (setup -12.2 ps in its session on axi_rvalid; detailed route stopped on DRT-1231; not adopted),-12.2,,,+5.0,,,,,cfe_top_closure.rst
fc-route-g,2026-12-25 09:48,15e34e7,fetch_channel,rebuild of the adopted partition after fc-route-f (SIGNOFF PASS; record check equal to fc-route-e),+13.6,0.0,+52.3,+8.4,0,0,20059,3103.3,cfe_top_closure.rst
full-b,2026-12-25 11:48,ce3ca03,both,make signoff on a clean clone (partition SIGNOFF PASS with its record equal; stopped in the top's route),+13.6,0.0,+52.3,+8.4,0,0,20059,3103.3,cfe_top_closure.rst
fc-route-h,2026-12-25 11:55,ce3ca03+,fetch_channel,AXI inputs padded for shift (lead 100 ps; setup in high -20.9 ps on two data bits; SIGNOFF FAIL),-20.9,-30.9,,+4.1,0,0,21509,3209.0,cfe_top_closure.rst
fc-route-i,2026-12-25 13:15,a8d8d31,fetch_channel,leads by input group with a setup reserve (hold in shift -39.8 ps on axi_arready; slew on one net; SIGNOFF FAIL),+38.4,0.0,,-39.8 (shift),0,0,21528,3210.6,cfe_top_closure.rst
fc-route-j,2026-12-25 14:12,90345ea,fetch_channel,padded AXI inputs with the reserve on data inputs only (SIGNOFF PASS with --record),+18.3,0.0,+51.0,+8.0,0,0,21209,3187.0,cfe_top_closure.rst
top-route-i,2026-12-25 15:57,b3bce3b,cfe_top,route on fc-route-j's views with the switch registers earlier (AXI shift hold at FF +33.7 ps or more; flow SPEF; repair round and sign-off not run),-33.2,,,-17.5,0,0,,,cfe_top_closure.rst
full-c,2026-12-25 16:41,fce4001,both,make signoff on a clean clone (partition SIGNOFF PASS with its record equal; stopped in the top's route),+18.3,0.0,+51.0,+8.0,0,0,21209,3187.0,cfe_top_closure.rst
top-eco-n,2026-12-25 17:25,fce4001,cfe_top,repair round on top-route-i (mode high; margins 3 and 5 ps),,,,,,0,,,cfe_top_closure.rst
top-signoff-i,2026-12-25 18:15,fce4001,cfe_top,full sign-off of top-eco-n (SIGNOFF FAIL: setup -7.8 ps; hold in low -52.8 ps; mem_hi_clk port skew 58.4 ps; clock slew 112.0 ps),-7.8,-39.0,-7.8,-52.8 (low),0,0,,10022.7,cfe_top_closure.rst
flat-i,2026-12-25 17:45,fce4001,cfe_top,flat timing of top-eco-n (AXI reference chosen before parasitics; core_clk skew 158.5 ps),-43.8,-8153.4,-7.8,-48.6 (low),,,,,cfe_top_closure.rst
top-eco-o,2026-12-25 19:25,fce4001+,cfe_top,repair round with clock edits and hold sessions in low and shift (router violations 0),,,,,,0,,,cfe_top_closure.rst
top-signoff-j,2026-12-25 19:50,fce4001+,cfe_top,sign-off of top-eco-o stopped after clocks (setup -18.1 ps from a shift hold buffer; hold -5.7 ps; clocks pass),-18.1,-182.4,-18.1,-5.7,0,,,,cfe_top_closure.rst
flat-j,2026-12-25 19:36,fce4001+,cfe_top,flat timing of top-eco-o with parasitics before the SDC,-24.9,-1895.1,-18.1,-5.7,,,,,cfe_top_closure.rst
top-eco-p,2026-12-25 20:33,6c0ae45,cfe_top,repair round with hold session in low alone and margins 20 and 15 ps (router violations 0),,,,,,0,74605,,cfe_top_closure.rst
top-signoff-k,2026-12-25 21:08,6c0ae45,cfe_top,full sign-off of top-eco-p with --record (SIGNOFF OPEN: hold -4.4 ps at FF on one endpoint),+5.9,0.0,+5.9,-4.4,0,0,74605,10059.6,cfe_top_closure.rst
flat-k,2026-12-25 20:44,6c0ae45,cfe_top,flat timing of top-eco-p (core_clk skew 158.5 ps; ch_clk1 709.0 ps in high),-25.0,-1729.3,+5.9,-4.4,,,,,cfe_top_closure.rst
top-eco-q,2026-12-25 23:14,645f7b0,cfe_top,second repair round on top-eco-p's routed database (2 hold buffers; router violations 0),+5.9,0.0,+5.9,+6.8,,0,74607,,cfe_top_closure.rst
top-signoff-l,2026-12-26 00:08,645f7b0,cfe_top,full sign-off of top-eco-q with --record (SIGNOFF PASS),+5.9,0.0,+5.9,+6.1,0,0,74607,10059.7,cfe_top_closure.rst
flat-l,2026-12-25 23:22,645f7b0,cfe_top,flat timing of top-eco-q (hold met in every mode; core_clk skew 158.5 ps; ch_clk1 709.0 ps in high),-25.0,-1729.3,+5.9,+3.1,,,,,cfe_top_closure.rst
model-g,2026-12-25 23:35,645f7b0,cfe_top,hand-off models of top-eco-q against flat timing (hold 88.4 ps optimistic: one table per arc, between nominal and late),,,,,,,,,cfe_top_closure.rst
checks-l,2026-12-26 00:15,645f7b0,cfe_top,project checks on top-eco-q (all pass; scan shift with off-chain flops at X; partition start utilization 55.6%),,,,,,,,,cfe_top_closure.rst
release-a,2026-12-26 01:31,645f7b0,both,signoff --release on the build of fc-route-j and top-eco-q (SIGNOFF PASS at both levels; records equal),,,,,,,,,cfe_top_closure.rst
full-d,2026-12-26 02:50,fb36695,both,make signoff on a clean clone (partition SIGNOFF PASS and --release PASS; top route and both repair rounds byte for byte; in progress at landing),,,,,,,,,cfe_top_closure.rst
top-cts-k,2026-12-26 04:41,e2fe038+,cfe_top,tree stage with the root balance judged through the gates (skew over the hierarchy 158.8 to 135.2 ps; latest 637.0 to 613.4 ps; option left off),-287.3,,,-60.5,,,,,cfe_top_closure.rst
top-grt-k,2026-12-26 05:23,e2fe038+,cfe_top,global route of top-cts-k (overflow 0; skew 164.0 to 144.0 ps; latest 671.9 to 650.0 ps; not routed),,,,-22.1,0,,,,cfe_top_closure.rst
top-cts-l,2026-12-26 06:34,1d44879+,cfe_top,tree stage with the root balance measured before its edits (skew over the hierarchy 135.2 to 118.6 ps; latest 613.4 to 597.2 ps; option left off),-292.5,,,-63.2,,,,,cfe_top_closure.rst
top-grt-l,2026-12-26 07:17,1d44879+,cfe_top,global route of top-cts-l (overflow 0; skew 144.0 to 130.8 ps; latest 650.0 to 637.4 ps; not routed),,,,-31.3,0,,,,cfe_top_closure.rst
full-e,2026-12-26 09:36,e2fe038,both,release 1.0: make signoff on a clean clone (9 of 12 steps; failed: top sign-off on routing by an OOM kill beside the --release run; flat timing and model comparison as pending) and signoff --release (SIGNOFF PASS at both levels; records equal),+5.9,0.0,+5.9,+6.1,0,0,74607,10059.7,cfe_top_closure.rst
fc-route-k,2026-12-26 16:56,8d68e77,fetch_channel,rebuild of fc-route-j's configuration on this machine (SIGNOFF PASS; record 17 of 17 equal; the figures of fc-route-j),+18.3,0.0,+51.0,+8.0,0,0,21209,3187.0,cfe_top_closure.rst
top-route-n,2026-12-26 18:58,8d68e77,cfe_top,route of the scorer's layer-boundary repair on fc-route-k's views (flow SPEF; repair rounds follow),-26.8,,,-21.4,0,0,,,cfe_top_closure.rst
top-eco-r,2026-12-26 20:00,8d68e77,cfe_top,first repair round on top-route-n (setup +21.9 ps after its setup repair; hold +9.9 ps after its session in low; router violations 0),+21.9,,,+9.9,,0,,,cfe_top_closure.rst
top-eco-s,2026-12-26 20:28,8d68e77,cfe_top,second repair round on top-eco-r's routed database (read +8.7 ps setup and +7.4 ps hold on top-eco-r's extraction; router violations 0),+8.7,,,+7.4,,0,,,cfe_top_closure.rst
top-signoff-n,2026-12-26 21:15,8d68e77,cfe_top,full sign-off of top-eco-s with --record (SIGNOFF FAIL on four small items now pending: one pin's slew 324.6 ps; hold -9.5 ps in shift at FF; core_clk port skew 50.2 ps; one clock pin's slew 74.5 ps at TT),+8.7,0.0,+8.7,-9.5 (shift),0,0,75670,10189.3,cfe_top_closure.rst
flat-n,2026-12-26 21:19,8d68e77,cfe_top,flat timing of top-eco-s (insertion met: core_clk 594.6 ps; channel clocks at most 689.4 ps; core_clk skew 128.3 ps; hold -1.9 ps in shift fast),-24.8,-1472.8,+8.7,-1.9 (shift),,,,,cfe_top_closure.rst
model-h,2026-12-26 20:40,8d68e77,cfe_top,hand-off models of top-eco-s against flat timing (up to 42.1 ps setup and 88.5 ps hold in the functional modes),,,,,,,,,cfe_top_closure.rst
checks-n,2026-12-26 21:30,8d68e77,cfe_top,project checks on top-eco-s (four-state; switching on RTL and netlists; scan shift 20 chains 46256 flops; floorplan at both levels; all pass with their faults caught),,,,,,,,,cfe_top_closure.rst
top-eco-t,2026-12-26 22:54,8d68e77,cfe_top,third repair round on top-eco-s's routed database (place17547 to BUFx4f; a leaf buffer for the one clock load 102 um from its driver; a delay stage on the four leaf nets of the input_code registers behind gated4_95; a hold session in shift: 3 hold buffers; router violations 0),+8.7,,,+10.6,,0,,,cfe_top_closure.rst
top-signoff-o,2026-12-26 23:50,8d68e77,cfe_top,full sign-off of top-eco-t (SIGNOFF FAIL: 29 passed; the four items of top-signoff-n cleared; hold -7.9 ps at FF on the scan path into the register behind the new leaf buffer),+8.7,0.0,+8.7,-7.9,0,0,75678,10190.8,cfe_top_closure.rst
flat-o,2026-12-26 23:20,8d68e77,cfe_top,flat timing of top-eco-t (hold +8.0 ps in shift fast; -7.9 ps in high and low fast; setup and clocks as flat-n),-24.8,-1472.7,+8.7,-7.9,,,,,cfe_top_closure.rst
top-eco-u,2026-12-27 00:05,8d68e77,cfe_top,fourth repair round on top-eco-t's routed database (the second round's settings: 2 hold buffers on the scan path into select_active; router violations 0),+8.7,,,+9.3,,0,,,cfe_top_closure.rst
top-signoff-p,2026-12-27 01:06,8d68e77,cfe_top,full sign-off of top-eco-u with --record: SIGNOFF PASS (30 checks),+8.7,0.0,+8.7,+1.4 (shift),0,0,75680,10191.0,cfe_top_closure.rst
flat-p,2026-12-27 00:25,8d68e77,cfe_top,flat timing of top-eco-u (hold met in every mode: +8.0 ps at fast; setup -24.8 ps in high slow; core_clk skew 128.3 ps; insertion met),-24.8,-1472.7,+8.7,+8.0,,,,,cfe_top_closure.rst
model-i,2026-12-27 00:35,8d68e77,cfe_top,hand-off models of top-eco-u against flat timing (up to 42.1 ps setup and 88.5 ps hold in the functional modes; the figures of model-h),,,,,,,,,cfe_top_closure.rst
checks-o,2026-12-27 01:05,8d68e77,cfe_top,project checks on top-eco-u (four-state; switching on the netlists; scan shift 20 chains 46256 flops; floorplan at both levels; all pass with their faults caught),,,,,,,,,cfe_top_closure.rst
top-route-o,2026-12-27 04:48,2a4a9ea,cfe_top,route of the scorer's wait register on fc-route-k's views (overflow 0; 2639 hold buffers at the buffer count; router violations 0),,,,,0,0,,,cfe_top_closure.rst
top-eco-v,2026-12-27 05:36,2a4a9ea,cfe_top,first repair round on top-route-o (read -71.1 ps setup and -24.5 ps hold with its clock edits; left +19.1 ps and +15.0 ps; hold session in low +8.7 ps; router violations 0),+19.1,,,+8.7,,0,,,cfe_top_closure.rst
top-signoff-q,2026-12-27 06:10,2a4a9ea,cfe_top,timing sign-off of top-eco-v (--only corners parasitics slack clocks electrical; SIGNOFF FAIL: setup -40.5 ps on the core reset fanout; hold -13.5 ps in shift at FF on scan_in[1]; two pins' slew 373.8 and 331.2 ps; one clock pin's slew 69.7 ps at TT; port skew met),-40.5,-1955.3,-40.5,-13.5 (shift),,,,,cfe_top_closure.rst
top-eco-w,2026-12-27 06:56,2a4a9ea,cfe_top,second repair round on top-eco-v's routed database (read -40.5 ps setup and +11.7 ps hold on top-eco-v's extraction; left +11.8 ps on estimates; detailed route stopped on DRT-1231 and passed on its second attempt with 0 violations),+11.8,,,+11.7,,0,,,cfe_top_closure.rst
top-eco-x,2026-12-27 06:51,2a4a9ea,cfe_top,third repair round on top-eco-w's routed database (read -15.4 ps setup on 57 endpoints; the session ended with a segmentation fault in the setup repair; nothing written),-15.4,-301.8,,+11.7,,,,,cfe_top_closure.rst
top-eco-y,2026-12-27 10:12,2a4a9ea,cfe_top,third repair round on top-eco-w's routed database with the global routes loaded (read -15.4 ps setup and +11.7 ps hold; 10 cells resized; left +3.6 ps on estimates; hold session in shift -10.8 to +8.8 ps with 2 buffers; router violations 0 at the first attempt),+3.6,0,,+8.8 (shift),,0,,,cfe_top_closure.rst
top-signoff-r,2026-12-27 11:09,2a4a9ea,cfe_top,full sign-off of top-eco-y with --record (SIGNOFF FAIL: 29 checks passed; setup -1.9 ps at SS in high and low on 2 endpoints u_tile_buffer/table_upper to u_tile_buffer/u_table_read/q[92]; hold +5.8 ps at FF in shift; clocks and port skew met; DRC 0 beyond the stock classes),-1.9,-3.8,-1.9,+5.8 (shift),,0,76211,10437.6,cfe_top_closure.rst
top-eco-z,2026-12-27 11:24,2a4a9ea,cfe_top,fourth repair round on top-eco-y's routed database (setup margin 8 ps; read -1.9 ps as sign-off did; 6 cells resized; left +8.5 ps on estimates and hold +11.7 ps; router violations 0 at the first attempt),+8.5,0,,+11.7,,0,,,cfe_top_closure.rst
top-signoff-s,2026-12-27 12:16,2a4a9ea,cfe_top,full sign-off of top-eco-z with --record: SIGNOFF PASS (30 checks; setup +3.0 ps at SS; hold +5.8 ps at FF in shift),+3.0,0.0,+3.0,+5.8 (shift),0,0,76211,10437.7,cfe_top_closure.rst
flat-q,2026-12-27 11:45,2a4a9ea,cfe_top,flat timing of top-eco-z (hold met in every mode: +8.0 ps at fast; setup -34.7 ps in high slow and -25.3 ps in low slow; core_clk skew 136.4 ps; core_clk insertion met; channel clocks 2 to 7 over 700 ps up to 707.5 ps),-34.7,-2311.7,-25.2,+8.0,,,,,cfe_top_closure.rst
model-j,2026-12-27 11:37,2a4a9ea,cfe_top,hand-off models of top-eco-z against flat timing (up to 43.0 ps setup and 87.8 ps hold in the functional modes; 100.2 ps setup and 89.1 ps hold in shift),,,,,,,,,cfe_top_closure.rst
checks-p,2026-12-27 12:49,2a4a9ea,cfe_top,project checks on top-eco-z (four-state; switching on RTL and the netlists; scan shift 20 chains 46516 flops; floorplan at both levels; all pass with their faults caught),,,,,,,,,cfe_top_closure.rst
