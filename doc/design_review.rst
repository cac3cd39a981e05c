=================================
Firozabad-CFE design review
=================================

1 Findings
==========

The plan was reviewed by engineers outside its writing, from the requirements and
the plan alone, for ordinary operation, limits, errors and mode changes, and
budgets. A second review covered the changes to the memory-reset handling, the rate
switch and the SRAM placement, and the Murphi models added their own findings. The
table below gives every finding with its failing case, its severity, the fix now in
the design and the test or run that covers it. Rows R come from the first review,
rows C from the second, rows M from the models and row S from writing the
specification. The runs of the two testbenches are described in the
Firozabad-CFE specification, section 12.1, and the cases taken from the models in
section 12.2. Where a run covers a finding only in part, the rest is marked as not
yet covered.

====  ==============================================  ========  ========================================  ========================================
Id    Finding and failing case                        Severity  Fix or reason for none                    Covered by
====  ==============================================  ========  ========================================  ========================================
R1    With returns reordered across clusters and a    high      One AXI ID per channel, so returns keep   Murphi model messages; fetch_channel_tb
      rule that issues cluster n only after the last            issue order and never interleave. The     run full_rate; cfe_top_tb run workload
      beat of n - 2, a stripe restarts only every               tracker is the only issue gate.           (tile_rate_pct 99.25)
      256 + L cycles: 67% of full rate at 128
      entries and L = 512. A late burst of one
      cluster behind 41 bursts of the next idles the
      tile port for about 168 cycles.
R2    An entry held from AR to RLAST plus a release   high      The entry is freed at the first beat and  fetch_channel_tb run full_rate (100% at
      cycle gives 64/260 = 98.5% at L = 256 with 64             the R path keeps the destination for the  L_max = 511, 99.833% at 512)
      entries.                                                  other three. The bound is derived in the
                                                                specification, section 6.1.
R3    AXI4 lets beats of different IDs interleave,    medium    Removed by the single ID. An RLAST off    cfe_top_tb and fetch_channel_tb runs
      and one holding register would pair beats of              the fourth beat is counted and flagged.   errors; packer assertion in the Murphi
      two bursts into one word.                                                                           model messages
R4    A reset of one domain clears one side of a      high      Either domain's reset clears both sides   cfe_top_tb runs core_reset, mem_reset
      Gray FIFO. With both pointers at 6 in a                   through a handshake that holds both       and reset_min; fetch_channel_tb runs
      4-entry FIFO, a read-side reset shows 6                   until both pointers and their             core_reset and mem_reset
      entries and old descriptors are fetched again.            synchronized copies are zero.
R5    A cluster dropped by mem_rst_n never frees its  high      mem_rst_n drops every undrained cluster,  cfe_top_tb run mem_reset; Murphi model
      slot, so the next cluster never drains,                   frees its slot, empties the descriptor    messages
      axi_rready stays low and the tile port stops.             queues and counts the drops.
R6    Holding the used ICG enable at 1 in case        high      Case analysis holds only the unused       Run fc-place-128b times the partition on
      analysis stops OpenSTA's edge, so ch_clk                  enable at 0. The flow's SDC leaves        mem_hi_clk and mem_lo_clk. The early
      carries no clock and the AXI ports go untimed.            scan_en and test_mode free.               sign-off check (signoff with --early)
                                                                                                          passes on the placed partition and is
                                                                                                          not yet passing on the top
R7    An APB read completes with cleared data when    medium    The bridge's handshake and read-data      cfe_top_tb run core_reset (core_rst_n in
      core_rst_n arrives after the acknowledge, or              registers are outside core_rst_n, and     each of 80 cycles of an APB write and
      the access is done twice.                                 apb_pready stays low until the core side  read)
                                                                leaves reset.
R8    The AXI ports meet partition pins at the die    high      A strip of 12 rows (3.24 um) along the    Run top-place-1 (3,097 port buffers in
      edge, so the port buffers that sign-off wants             south edge holds the port buffers.        the strip). signoff electrical at the
      have no place and 1,568 nets would run up to                                                        top: not yet covered
      M7 and back.
R9    Flops alone take 1,330 um2 of the partition,    high      Partition size from the first synthesis   Run fc-place-128b (start utilization
      the partition row exceeds a 650 um die, and               at 58%, 5% margin on the top. The SRAM    56.4%); top floorplan (gaps of 11.77 um
      the predictor and map pairs do not fit between            placement is now set by C4.               at the 63.4 um partition). The outline
      the tile pairs.                                                                                     at RTL freeze: not yet covered
R10   Hold buffers on 3,192 SRAM inputs and the       medium    SRAM clocks hang on the register tree.    Runs fc-place-128b (16,417 and 16,102
      4,600-flop tile pipeline could put the top                Both levels are counted after synthesis   cells) and top-place-1 (43,337 and
      near 35,000 cells against 18,000.                         and placement and the planned size is     51,147). Hold buffers at the top: not
                                                                corrected, never padded or cut.           yet measured, since no clock tree has
                                                                                                          been built there
C1    After a memory reset the channels, on           high      The top controls the flush and restarts   cfe_top_tb run mem_reset (a reset with
      different clocks, restart their cluster                   every channel from sequence 0 only when   channels on both clocks); Murphi model
      sequence at different times. A descriptor                 all report stat_ch_ready and its own      messages
      broadcast in between is sequence 0 in one                 synchronized reset is released.
      channel and k in another, and a tile mixes two
      clusters.
C2    A controller switching rate while axi_rready    high      Each controller completes an offered      Murphi model messages; switching test;
      is low could wait for a beat that needs                   beat, holds axi_arready 0 and switches    cfe_top_tb run mixed_rate in part. A
      another channel's words, while that channel               its own channel without waiting for the   held beat waiting on a slower channel:
      also waits.                                               others.                                   not yet covered
C3    A memory reset during a drain would cut a tile  high      A drain that has started delivers all     cfe_top_tb run mem_reset (resets during
      short at the engine.                                      256 rows. Only clusters whose drain has   drains at rows 17, 128 and 254)
                                                                not started are dropped.
C4    The predictor and map pairs turned R90 put      high      All twelve SRAMs stand upright (R0 or     Run top-place-1 (all twelve upright).
      fins and gates across the rest of the die,                MY) in one row above the partitions. The  Floorplan check at the top: not yet
      which a FinFET process does not allow.                    north band is removed.                    covered
M1    The messages model: a mem_rst_n pulse that the  high      The minimum length (16 ns) lets the       In part: cfe_top_tb runs mem_reset and
      top sees and a channel misses ends the flush              slowest channel sample the assertion      reset_min, fetch_channel_tb run
      with stale beats in that channel, and the                 behind a clock switch in progress, and    mem_reset (16 ns). A reset during a
      packer pairs one with a new beat.                         the flush ends only after every           clock switch: not yet covered
                                                                stat_ch_ready has been seen low.
M2    The pipeline model: a count taken at            medium    The count follows the SRAM write.         Murphi model tile_pipeline; cfe_top_tb
      acceptance lets a drain read the last row in                                                        run workload in part. The forced case:
      the cycle it is written, which a single-port                                                        not yet covered
      SRAM cannot do.
M3    The pipeline model: a slot reopened at drain    high      The slot reopens at its last row read.    Murphi model tile_pipeline; cfe_top_tb
      start lets the next cluster take rows not yet                                                       run mem_reset and fetch_channel_tb run
      read.                                                                                               slots in part. The forced case: not yet
                                                                                                          covered
M4    The pipeline model: a word accepted in the      medium    The write register samples the flush at   Murphi model tile_pipeline; cfe_top_tb
      first flush cycle is written after a short                acceptance and discards the word.         runs reset_min and mem_reset in part.
      flush into the restarted slot.                                                                      The forced case: not yet covered
S1    With a registered ARVALID the release delay d   low       None. The RTL has d = 1, so full rate     fetch_channel_tb run full_rate (100% at
      is at least 1, so full rate holds up to L =               holds up to L_max = 4N - 1 = 511, one     511, 99.833% at 512)
      4N - d, one cycle short of 4N.                            cycle short of 4N = 512, and the bound
                                                                is listed as a miss.
====  ==============================================  ========  ========================================  ========================================

A review of the later changes (128 tracker entries, the single SRAM row, the
memory-reset flush at the top, the registered table paths and code_layer, the tied
burst fields and the scan chains split by clock) found the faults below.

====  ==============================================  ========  ========================================  ========================================
Id    Finding and failing case                        Severity  Fix or reason for none                    Covered by
====  ==============================================  ========  ========================================  ========================================
D1    The memory-reset term of the channel clock      high      Fixed. The switch's enables have no       switch_tb (2,828 switches, shortest
      switch raises hi_enable without waiting for               reset at all: they settle from any start  pulse 0.500 ns). A reset within 10 ns of
      the mem_lo_clk side to answer, so the switch              within a few cycles of a steady rate_lo,  a switch is not yet covered by a
      no longer breaks before it makes. A channel on            and the clock keeps running through a     directed case.
      mem_hi_clk starts a switch to mem_lo_clk                  memory reset.
      (rate_lo rises at 150.3 ns, the last high-rate
      pulse is at 152.5 ns) and mem_rst_n falls at
      154.1 ns. hi_enable rises again at 156.5 ns,
      the low side, which saw hi_enable low, raises
      lo_enable at 158.1 ns, and both gates pass:
      ch_clk falls at 160.000 ns and rises again at
      160.096 ns. The 96 ps low phase is a pulse
      shorter than half the faster period, on a
      channel that is being reset.
D2    The minimum length of mem_rst_n counts 3 core   high      Fixed. The top records, per channel,      cfe_top_tb runs mem_reset and reset_min
      cycles for stat_ch_ready to fall. In the RTL              that stat_ch_ready went low during a      pass with the change. No run yet forces
      it takes one channel edge (rd_request or                  memory-reset flush, and ends the flush    a ready that falls after the release:
      wr_pending), up to 3 core edges of                        only when every channel has been seen     not yet covered.
      synchronizer, the hold register and the                   low and is ready again.
      stat_ch_ready register, which is 1 channel and
      5 core cycles. By the specification's own
      method (6 ns to see the assertion on
      mem_lo_clk, 2 ns to the next edge, 5 ns to the
      core side, 9 ns of switch pause) the last
      stat_ch_ready falls 22 ns after a 16 ns pulse
      starts, while the top sees the release from
      18 ns. flush_end tests only the present
      stat_ch_ready, so the flush ends with that
      channel not yet reset, which is case M1.
D3    Interface reference section 1 says that every   low       Fixed. The interface marks the tied bits  Document only
      output is driven from a register unless a                 as constant outputs with no timing arc.
      table says otherwise. After the burst fields
      were tied at the top, 152 output bits
      (axi_arlen, axi_arsize, axi_arburst and
      axi_araddr[5:0] of each channel) are
      constants, and no table says so.
====  ==============================================  ========  ========================================  ========================================

A review of the clock plan (specification, section 9), from the requirements and
sections 3, 7, 9 and 10 alone, worked the outline's path lengths and the budget
through it. Its findings are listed below.

====  ==============================================  ========  ========================================  ========================================
Id    Finding and failing case                        Severity  Fix or reason for none                    Covered by
====  ==============================================  ========  ========================================  ========================================
K1    The budget does not close. The leaf lies at     high      Open in part. Gate copies are split by    Runs top-tree-f and top-cts-f (register
      378 ps, and regional trees of 90 to 270 ps                region and by band (gaps, logic band,     arrivals by region and by tree, section
      put the latest register at 648 ps (limit                  SRAM channels), take the stronger         13.5 of the specification)
      600) and the spread at 180 ps (limit 100).                ICGx4 SLVT cell, and each region's roots
      Nothing balances a region's trees against                 are fed from the trunk net, the leaf or
      each other.                                               a net of the ungated tree that lands
                                                                them nearest the mean.
K2    The channel spines were assumed LVT, putting    high      No fault as built. Both spines use the    Run top-cts-f (ch_clk pins at 434 to
      the AXI registers at 708 ps or later (limit               trunk's SLVT buffer, and the ch_clk pins  440 ps, AXI registers at about 668 ps)
      700).                                                     arrive within 6 ps of each other.
K3    The 40 ps register offset leaves the AXI        medium    Kept until the partitions padded their    Sign-off clocks:port_skew of mem_hi_clk
      registers' early spread at most 10 ps of the              AXI inputs for shift. The offsets are     and mem_lo_clk (run top-signoff-d)
      50 ps port window.                                        now -68 ps on the source-clock registers
                                                                and -20 ps on rate_ack (rows N1 and N7).
K4    Regions of 84.7 um do not follow the            medium    Fixed. A region runs from the middle of   Run top-tree-e (SRAM taps 533 to 567 ps
      partition pitch of 81.648 um: partition 7's               the gap west of its partition to the      against a mean of 548 ps)
      pin falls in region 6, boundaries cut three               middle of the gap east of it, with its
      gaps and two SRAM channels, and partitions 4              leaf over the partition's centre.
      and 6 find no trunk net near their aim.
K5    SRAM clock pins stand 109 um above the trunk,   medium    Fixed. Each SRAM tap has a second buffer  Run top-tree-e
      so every SRAM tap hangs a stub of 84 um or                at the channel's foot that drives the
      more on a regional net.                                   climb, and the tap is taken there.
K6    By the premise that OpenSTA passes no edge      medium    No fault. The premise is the flow's:      Sign-off slack and clocks in mode shift
      through a clock gate whose enable is held at              sign-off times those registers. The       (run top-signoff-d)
      1, every gated register is unclocked in                   flow leaves scan_en free, so shift paths
      shift.                                                    are timed and repaired there.
K7    "Once more" for the SRAM-channel copies reads   low       Fixed in the text: one copy per region    Document only
      as one copy per gate; "scan_clk drives every              and band; scan_clk enters at the root
      root" is inaccurate.                                      muxes through its port buffer.
====  ==============================================  ========  ========================================  ========================================

A change for the top's hold in shift (the partition's minimum delays on its
channel-to-core crossings and the top's scan taps on the centre of the core
trunk, analysis shift-c and runs fc-route-f, top-cts-j and top-route-h) was
reviewed by an engineer outside it, from the requirements, the plan and the
change, with timing experiments on the partition and on the tree of
top-route-h. The review found the coverage of the crossings complete and the
exceptions free of conflict with the functional modes, and it found the top's
bound on the lead unsound. The change is not adopted (run top-eco-m) and is
kept on the branch shift-clock-lead. The findings are listed below.

====  ==============================================  ========  ========================================  ========================================
Id    Finding and failing case                        Severity  Fix or reason for none                    Covered by
====  ==============================================  ========  ========================================  ========================================
L1    The floor of a channel clock pin's lead is      high      Open. The next tree measures the core     The review's timing of run top-route-h's
      checked against core pin arrivals taken before            pins again after the taps are hung, with  tree
      the eight scan tap buffers load the trunk. The            the taps hung before the core taps are
      loading moves every core sink by about 18 ps,             aimed, and stops on any lead or lag out
      so channel 4 leads by 91.2 ps at SS on the                of bounds.
      tree, past both the script's 85 ps and the
      partition's 90 ps.
L2    The partition bounds an early channel clock     high      Open. The lead is to be derived from the  Not yet covered
      pin against a late core pin at FF with OCV,               routed top's effective figure at every
      while the top bounds the late-to-late                     corner with a stated margin, held in one
      difference at SS on placement parasitics.                 place and proved by flat timing in
      Channel 4's effective lead is 94.9 ps at FF,              shift.
      against 90 ps held with 2.5 ps of slack.
L3    Nothing bounds a late channel clock pin. The    high      Open. A ceiling joins the floor in the    The review's probe of run fc-route-f
      core-to-channel crossings keep only 14 to 20              next tree, and the partition gets a
      ps of shift hold at FF with the pins level,               written lag budget.
      and a lag of 30 ps fails 29 of their 33
      endpoints.
L4    The checked paths end on scan-flop D pins with  medium    Kept. Capture at scan_clk (scan_en = 0,   Sign-off slack in mode shift
      scan_en at 1 in shift. The cells' hold arcs on            test_mode = 1) is part of the scan test
      D are conditioned on SE = 0, but their default            and no other mode times it, so shift
      arcs are timed, so the checks stand for a                 keeps these checks.
      capture pulse at scan_clk.
L5    The trunk loading adds about 18 ps to every     medium    Open, with L1.                            Not yet covered
      core sink, next to an insertion of 579.9 ps
      against 600 ps.
L6    Each scan tap is one BUFx12f driving up to 253  medium    Open. A designed scan branch with         Not yet covered
      um of wire, with 263 ps of slew at switch 0's             repeaters is to replace the trial among
      input on placement parasitics, no repeater and            trunk nets.
      no check after routing.
L7    Channel 7's AXI inputs still miss shift hold,   medium    Open, in the pending list with its        Run top-route-h (-11.5 ps at FF on the
      because no trunk net early enough passes                  figure.                                   flow's parasitics)
      within 250 um of switch 7.
L8    The record's table of trial results predates    low       Fixed in the record, which marks the      Document only
      the submitted cost rule.                                  table as run before the rule.
L9    The trials never measure the combination        low       Open, with L1. The check after the final  Run top-cts-j (switch 7 at 394.8 ps in
      finally kept, and a small upstream change can             choice covers it.                         its trial, 405.8 ps when kept)
      move a channel clock pin by 80 ps.
L10   An empty arrival or an empty ranking ends in a  low       Open, with L1.                            Not yet covered
      bare Tcl error instead of a flow message.
L11   The 151 minimum-delay endpoints move to a path  low       Open, with L2.                            Not yet covered
      group of their own, the flow's routed reports
      show the 10 ps repair margin as a miss by
      design, and the budget is held in three
      places.
L12   The partition's core-side port budgets in       low       Kept. The top times those ports through   Sign-off slack of cfe_top in mode shift
      shift count from a channel clock register,                the partition's views, which do not
      which a lead of up to 90 ps moves.                        carry scan_clk.
====  ==============================================  ========  ========================================  ========================================

The change that replaced it pads the partitions' AXI inputs for shift and moves
the channel switch registers earlier (analysis shift-d, runs fc-route-h and
fc-route-i). It was reviewed in the same way before the top was built on it,
with timing probes on the partition's builds and on the routed top of top-eco-l.
The review found the views unchanged by the new input delays, no way for the
top's repair to undo the padding, the switch's clock gate enables and rate_ack's
port budget sound, and mode low and the RTL's behaviour unaffected while setup
holds. Its findings are listed below.

====  ==============================================  ========  ========================================  ========================================
Id    Finding and failing case                        Severity  Fix or reason for none                    Covered by
====  ==============================================  ========  ========================================  ========================================
N1    rate_ack moved with the switch's other          high      Fixed in two steps. rate_ack keeps its    make flat-timing on top-eco-q (run
      registers. Over the hierarchy it is a sink of             own offset (-20 ps) and the source-clock  flat-l): channel clock skew 68.3 to 70.9
      its channel clock, so moving it 100 ps earlier            registers take -68 ps. The sign-off then  ps; sign-off port skew of mem_hi_clk
      opens the channel clock's skew to about 100 ps            found rate_ack 58.4 ps after the mean of  31.6 ps (top-signoff-l)
      on every channel in high and low, against 80              mem_hi_clk's port registers
      ps. Sign-off's port skew moves rate_ack and               (top-signoff-i, at most 50), so the
      the mean together and does not see it.                    repair round adds two delay stages (31.6
                                                                ps at SS) in front of each switch's
                                                                source-clock registers.
N2    The handshake inputs' padding shares their      high      Fixed. No reserve on axi_rvalid and       Sign-off of run fc-route-j (hold in
      setup paths through the tracker's release and             axi_arready, and their lead (90 ps in     shift met) and the shift timing of run
      allocate logic, and the flow's setup reserve              shift) taken from the top's need on       top-route-i (+33.7 ps or more at FF)
      stopped the repair from padding them.                     channel 0. The specification's claim
      fc-route-i missed shift hold by 39.8 ps at FF             that their padding lies off their setup
      (axi_arready), and the top kept +1.8 ps on                paths is corrected.
      axi_rvalid[0].
N3    The margins were measured on the partition's    medium    Measured. The full sign-off of the        Sign-off of run top-signoff-l; make
      views, which differ from flat timing by tens              rebuilt top meets the AXI ports in every  flat-timing, run flat-l (-25.0 ps)
      of ps on these ports (model-e, flat-h), and on            mode. Flat timing misses setup in high
      top-eco-l's tree, while the top is rebuilt.               on axi_rvalid (pending row).
N4    With the offset, axi_rvalid's hold at FF in     medium    Open. The routed top keeps +39.8 ps or    Run top-route-i, timed outside sign-off
      the functional modes may fall near the top                more of hold at FF in high on the AXI
      flow's 20 ps margin, so the top's own repair              inputs (run top-route-i). The port-strip
      could pad it again in the port strip and take             cells on these nets were not counted.
      the setup that the offset gives.
N5    fc-route-i failed the slew limit on 46 to 51    medium    Not seen again. fc-route-j passed the     Sign-off electrical of run fc-route-j
      pins of one INVx13 with 81 loads in the beat              electrical checks; the cause in
      FIFO (u_beat_fifo/_02322_), which fc-route-h              fc-route-i was not read.
      and fc-route-g did not show.
N6    The flow's 10 ps of extra lead is about 5.5 ps  low       Kept. The routed partition's sign-off in  Sign-off of run fc-route-j
      against sign-off, because shift counts from               shift holds the lead that the top needs.
      the mean of every register and the flow from
      the channel clock's registers alone.
N7    The AXI budgets' reference moves about 100 ps   low       Fixed. The integration notes give the     Document only
      earlier while no AXI register moves, which                reference's place against the
      chip integration must know.                               partition's AXI registers.
N8    Review row K3 keeps the +40 ps offset with a    low       Fixed. Records of fc-route-h, fc-route-i  Document only
      reason that is now reversed, and the change               and analysis shift-d are written, and K3
      cited runs without records.                               refers to this change.
====  ==============================================  ========  ========================================  ========================================

The scorer's pacing at layer boundaries was changed after two faults were found
on the release RTL (runs last_cluster and short_layers, record Scorer pacing at
layer boundaries): a layer's first cluster now waits 4 cycles behind the
previous cluster, the code register takes the next code at the edge that hands
its code to the active register, and the selector's credits grow from 4 to 8.
The change was reviewed by an engineer outside it, from the requirements, the
plan and the change, with a unit testbench of the scorer and selector that
checks every score, descriptor, marker and code entry against a model and the
4-cycle spacing, credits and queue depths by assertion (layers of 0 to 512
clusters, random mixes, code_valid gaps, selector stalls, table reads, flushes
and core resets, about 2,100 runs). It found the RTL sound and the two rows
below.

====  ==============================================  ========  ========================================  ========================================
Id    Finding and failing case                        Severity  Fix or reason for none                    Covered by
====  ==============================================  ========  ========================================  ========================================
P1    The specification had the code after a layer    low       Fixed in the text: that code enters one   Document only
      with no cluster enter the code register at                cycle after the end token.
      that layer's end token. It enters one cycle
      later, so layers of no cluster still take 4
      cycles.
P2    An engine that offers each code exactly 4       low       Fixed. A wait register between the        cfe_top_tb run score,short_layers,
      cycles after its previous handshake gets one              input and code registers (260 flops)      paced_codes. Test paced_codes measures
      layer every 5 cycles on layers of 0 or 1                  makes a third code entry, and code_ready  4.00 core cycles a layer at 0 and 1
      cluster. code_ready rises only every other                is 1 while it is empty. code_ready stays  cluster with codes offered 4 cycles
      cycle while the code register is full, so each            registered and the code ports still       after the last handshake (5.00 before
      such offer waits a cycle. The release RTL                 drive only the input register. The        the fix), 8.00 at 2 clusters, and 5.12
      behaves the same on layers of no cluster.                 code-to-AR latency is unchanged.          on a paced random mix (bound 5.12)
====  ==============================================  ========  ========================================  ========================================


2 Checked and found sound
=========================

The first review also checked these and found them sound: the pin count of the
south edge, bandwidth (8 x 16 bytes per cycle equals the 1,024-bit tile port),
burst, stripe and tile sizes, the fixed latencies (14 core and at most 5 channel
cycles, and 5 core cycles with the SRAM's 218 ps clock-to-output), deadlock freedom
of the slot rules without resets, pulse widths of the cross-coupled switch, the APB
reset's length and the IR split.

The review of the later changes also checked these and found them sound: the
full-rate bound of 511 channel cycles at 128 entries and the two sequence bits (at
most 133 bursts in flight span clusters n to n + 3, and n + 4 would need 194), the
beat FIFO depth of 16 against its pointer round trip of about 10 cycles, the
code-to-AR latency (16 core and at most 5 channel cycles, 21 ns worst case at high
rate and 26 ns at low rate, against 22 and 28 ns), the timing of the registered
table write and read around the map grant, the re-derived top for the 69.9 um
partition (pitch 81.648 um, gap 11.77 um, SRAM row 652.8 um, outline about
690 x 212 um, 3.3 to 1), and the shift time of the split chains (3,676 cycles,
36.8 us per load at 100 MHz, which no target limits).

The review of the clock plan also checked these and found them sound: the trunk's
geometry (about 640 um and eight buffers to every leaf, no segment over 90 um),
the trunk and spine lines inside the logic band, the even loading of the trunk by
the partition taps, the enable timing and glitch freedom of a gate clocked at its
leaf, the channel switch's pulses and its matched sources, the case analysis of
modes high, low and shift, the single entry of scan_clk through its port buffer,
and the shift paths between the APB and core trees and into the partitions.
