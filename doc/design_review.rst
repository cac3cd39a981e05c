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
specification. The named tests are defined in the Firozabad-CFE specification,
section 12.2.

====  ==============================================  ========  ======================================  ==========================
Id    Finding and failing case                        Severity  Fix or reason for none                  Covered by
====  ==============================================  ========  ======================================  ==========================
R1    With returns reordered across clusters and a    high      One AXI ID per channel, so returns      messages model; partition
      rule that issues cluster n only after the last            keep issue order and never interleave.  full-rate run; workload
      beat of n - 2, a stripe restarts only every               The tracker is the only issue gate.     run (tile_rate_pct >= 95)
      256 + L cycles: 67% of full rate at 128
      entries and L = 512. A late burst of one
      cluster behind 41 bursts of the next idles the
      tile port for about 168 cycles.
R2    An entry held from AR to RLAST plus a release   high      The entry is freed at the first beat    partition full-rate run at
      cycle gives 64/260 = 98.5% at L = 256 with 64             and the R path keeps the destination    L_max and L_max + 1
      entries.                                                  for the other three. The bound is
                                                                derived in the specification, section
                                                                6.1.
R3    AXI4 lets beats of different IDs interleave,    medium    Removed by the single ID. An RLAST off  errors run; packer
      and one holding register would pair beats of              the fourth beat is counted and          assertion in the messages
      two bursts into one word.                                 flagged.                                model
R4    A reset of one domain clears one side of a      high      Either domain's reset clears both       core_reset, mem_reset and
      Gray FIFO. With both pointers at 6 in a                   sides through a handshake that holds    reset_lengths runs
      4-entry FIFO, a read-side reset shows 6                   both until both pointers and their
      entries and old descriptors are fetched again.            synchronized copies are zero.
R5    A cluster dropped by mem_rst_n never frees its  high      mem_rst_n drops every undrained         mem_reset run; messages
      slot, so the next cluster never drains,                   cluster, frees its slot, empties the    model
      axi_rready stays low and the tile port stops.             descriptor queues and counts the
                                                                drops.
R6    Holding the used ICG enable at 1 in case        high      Case analysis holds only the unused     placed timing reports;
      analysis stops OpenSTA's edge, so ch_clk                  enable at 0. The flow's SDC leaves      signoff --early at both
      carries no clock and the AXI ports go untimed.            scan_en and test_mode free.             levels
R7    An APB read completes with cleared data when    medium    The bridge's handshake and read-data    core_reset run (core reset
      core_rst_n arrives after the acknowledge, or              registers are outside core_rst_n, and   in each cycle of an APB
      the access is done twice.                                 apb_pready stays low until the core     access)
                                                                side leaves reset.
R8    The AXI ports meet partition pins at the die    high      A 3 um strip of rows along the south    signoff electrical at the
      edge, so the port buffers that sign-off wants             edge holds the port buffers.            top; floorplan check
      have no place and 1,568 nets would run up to
      M7 and back.
R9    Flops alone take 1,330 um2 of the partition,    high      Partition size from the first           utilization and gap
      the partition row exceeds a 650 um die, and               synthesis, 5% margin, die about 700 um  figures after placement
      the predictor and map pairs do not fit between            wide. The SRAM placement is now set by
      the tile pairs.                                           C4.
R10   Hold buffers on 3,192 SRAM inputs and the       medium    SRAM clocks hang on the register tree.  cell and hold-buffer
      4,600-flop tile pipeline could put the top                Both levels are counted after           counts in runs/
      near 35,000 cells against 18,000.                         synthesis and placement and the
                                                                estimate is corrected, never padded or
                                                                cut.
C1    After a memory reset the channels, on           high      The top controls the flush and          mem_reset_staggered;
      different clocks, restart their cluster                   restarts every channel from sequence 0  messages model
      sequence at different times. A descriptor                 only when all report stat_ch_ready and
      broadcast in between is sequence 0 in one                 its own synchronized reset is
      channel and k in another, and a tile mixes two            released.
      clusters.
C2    A controller switching rate while axi_rready    high      Each controller completes an offered    switch_blocked_beat;
      is low could wait for a beat that needs                   beat, holds axi_arready 0 and switches  messages model; switch_tb
      another channel's words, while that channel               its own channel without waiting for
      also waits.                                               the others.
C3    A memory reset during a drain would cut a tile  high      A drain that has started delivers all   mem_reset run (reset
      short at the engine.                                      256 rows. Only clusters whose drain     during a drain at several
                                                                has not started are dropped.            rows)
C4    The predictor and map pairs turned R90 put      high      All twelve SRAMs stand upright (R0 or   floorplan check (macro
      fins and gates across the rest of the die,                MY) in one row above the partitions.    orientation)
      which a FinFET process does not allow.                    The north band is removed.
M1    The messages model: a mem_rst_n pulse that the  high      The minimum length covers the slowest   mem_reset_min_length
      top sees and a channel misses ends the flush              channel's synchronizer, its
      with stale beats in that channel, and the                 stat_ch_ready path and a clock switch
      packer pairs one with a new beat.                         in progress (16 ns).
M2    The pipeline model: a count taken at            medium    The count follows the SRAM write.       drain_back_to_back
      acceptance lets a drain read the last row in
      the cycle it is written, which a single-port
      SRAM cannot do.
M3    The pipeline model: a slot reopened at drain    high      The slot reopens at its last row read.  early_next_cluster
      start lets the next cluster take rows not yet
      read.
M4    The pipeline model: a word accepted in the      medium    The write register samples the flush    flush_first_cycle_write
      first flush cycle is written after a short                at acceptance and discards the word.
      flush into the restarted slot.
S1    With a registered ARVALID the release delay d   low       The read latency of the requirement is  partition full-rate run
      is at least 1, so full rate holds up to L = 4N            read as the inclusive count L + 1. The
      - d, one cycle short of 4N in an exclusive                partition run reports d.
      count.
====  ==============================================  ========  ======================================  ==========================

2 Checked and found sound
=========================

The first review also checked these and found them sound: the pin count of the
south edge, bandwidth (8 x 16 bytes per cycle equals the 1,024-bit tile port),
burst, stripe and tile sizes, the fixed latencies (14 core and at most 5 channel
cycles, and 5 core cycles with the SRAM's 218 ps clock-to-output), deadlock freedom
of the slot rules without resets, pulse widths of the cross-coupled switch, the APB
reset's length and the IR split.
