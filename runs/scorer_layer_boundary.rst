=====================================
Scorer pacing at layer boundaries
=====================================

Two faults of the scorer at the boundary between layers were found by probing
the top with short layers and a queued code, on the RTL of release 1.0
(commit e2fe038). Both are mended in commit 3d58280, and the bench runs
last_cluster and short_layers (commit 82abad7) cover them.

1 Corrupted score of a layer's last cluster
===========================================

start_cluster issued a layer's first cluster in the cycle the layer started,
without waiting for spacing to reach 0. After a layer's last cluster and its
end token, a queued code started its layer two or three cycles later, so its
first row, its code operand and the accumulator were reloaded while the last
cluster still had groups to multiply. The bench run last_cluster, on the
release RTL, reported for a layer of 2 clusters from an idle engine:

.. code-block:: text

   BENCH FAIL 27380000 ns tile at 02021000 (layer 0) missing: layer-end marker 00000000 came first
   BENCH FAIL 27380000 ns layer-end marker 0000000000000000, expected 0000000000010000

The same happened to the layer of 2 ahead of every other layer and to the
layer of 3 behind it, and the layer of 3 gained a tile when its last score was
one below the threshold. Layers of 4 to 7 passed in that run, because the
credits had run out at their boundaries, which delays the first cluster
through the cursor's own spacing check. start_cluster now also waits for
spacing == 0, and a layer that cannot issue at once starts without its first
cluster, which the cursor then issues.

2 Short layers slower than 4 cycles a cluster
=============================================

A queued code entered the code register only once the code before it had left,
which was when the first row of its layer was loaded, and the layer registers
were selected one cycle later. A layer of one cluster therefore started 5 or 7
cycles after the one before. The layer-end token also took one of the four
credits of the selector's pending queue, and with two tokens every 4 cycles the
credits ran out. The code register now also loads at the edge at which its
code moves to the active register (code_handoff), and the credits and the
pending queue grow from 4 to 8. A discarded score returns its credit 10 cycles
after issue and a marker 11, so layers of one cluster keep six tokens in
flight.

3 Results
=========

The interval between layer-end markers with nothing selected and codes offered
back to back is given below, from bench run short_layers (mean of 24
intervals).

==================  ===============  ===============  ==========
Clusters per layer  e2fe038 (core    3d58280 (core    Bound
                    cycles)          cycles)
==================  ===============  ===============  ==========
0                   4.00             4.00             4
1                   6.00 (5 to 7)    4.00             4
2                   9.00 (8 to 10)   8.00             8
3                   12.00            12.00            12
==================  ===============  ===============  ==========

A unit simulation of the scorer and selector alone (outside the repository,
random codes, layer sizes 0 to 11, random desc_ready and order_pop stalls,
20,000 cycles, four seeds) compared every score with the dot product of its row
and code. The release RTL gave wrong scores in every seed. The mended RTL gave
none in about 4,900 scores a seed. The same simulation measured marker
intervals of 4, 4, 8, 12, 16, 20 and 28 core cycles at 0, 1, 2, 3, 4, 5 and 7
clusters a layer.

On the mended RTL the top bench's twelve runs pass, with the figures
unchanged: score_cycles_per_cluster 4.0, tile_rate_pct 99.25,
code_to_ar_ns 20.63 at the high rate (24.96 at the low rate, bound 29), and
last_beat_to_tile_ns 13.37. The top's mutant draw gave 26 of 30 and 20 of 20,
the four survivors being the partition's known ones (Mutant runs and the
remaining survivors).

The change adds four pending entries of 33 bits to the selector and one credit
bit to the scorer. The top was laid out again on it (runs top-route-n to
top-signoff-n, recorded with the top's closure runs): the synthesized top grew
from 47,797 to 48,576 cells, and its sign-off missed four small items: the clock
slew and port skew of two scorer registers, one broadcast buffer's slew and
hold on one scan input. Two further repair rounds cleared them, and the top
gave SIGNOFF PASS (runs top-eco-t to top-signoff-p).

4 Codes offered 4 cycles apart
==============================

Design review row P2 found that an engine which offers each code exactly 4 core
cycles after its previous handshake gets one layer every 5 cycles on layers of 0 or
1 cluster. The bench test paced_codes (chained in run score,short_layers,paced_codes)
drives the code port that way, and on the RTL of commit f33f112 it reported:

.. code-block:: text

   layers of 0 clusters, codes offered 4 cycles after the last handshake: layer-end markers every 5.00 core cycles (5 to 5 apart, 24 intervals), bound 4.00
   BENCH FAIL 611000 ns layers of 0 clusters, codes offered 4 cycles after the last handshake: layer-end markers every 5.00 core cycles, bound 4.00

The input register and the code register formed a two-entry slice. code_valid
drives only the input register, so a handshake reaches the scorer one cycle after
its edge, and code_ready, being registered, must be 0 at the edge after any edge
at which it was 1 while the code register is full. It was therefore 1 only in
every second cycle, and an offer in the other cycle waited one more. A code of a
short layer then entered the code register one cycle after the code before it had
left, and every layer lost that cycle.

A wait register now stands between the input and code registers. A code that finds
the code register full moves into it at the edge after its handshake, and enters
the code register at the edge at which the code ahead leaves. code_ready is 1 while
the wait register is empty, so any offer is taken at once. A code that arrives at
the edge after the one that filled the wait register stays in the input register
until the wait register passes its code on. code_ready stays registered, the code
ports still drive only the input register, and the code register's gate enable is
unchanged. The scorer gains 260 flops (256 code bits, 3 layer bits and the full
flag) and one clock gate, counted by Yosys on the scorer alone (2,100 plain flops
against 1,841, and 88 flops with reset against 87).

The intervals between layer-end markers with nothing selected are given below, from
test paced_codes (mean of 24 intervals, 32 in the mixed group).

==========================================  =========  =========  ==========
Codes offered                               Before     After      Bound
                                            (core      (core
                                            cycles)    cycles)
==========================================  =========  =========  ==========
4 cycles after the last handshake, 0        5.00       4.00       4
clusters
4 cycles after it, 1 cluster                5.00       4.00       4
4 cycles after it, 2 clusters               8.00       8.00       8
8 cycles after it, 2 clusters               8.00       8.00       8
4n cycles after it, n of the layer before,  5.84       5.12       5.12
random mix of 0 to 2 clusters
==========================================  =========  =========  ==========

A random mix outside the repository drove the top bench with programs from the
project's model on 40 seeds: layers of 0 to 512 clusters, code_valid held, offered
3, 4, 5 or 8 cycles or a random 1 to 12 cycles after the last handshake or with
random gaps, and selected clusters behind random read latency and AR and R gaps.
Every tile and marker was checked against the model (2,525 tiles and 7,895 markers)
and each of 240 groups of one layer size against its marker interval. All passed
on the mended RTL. The RTL of commit f33f112 failed 3 of the first 8 seeds,
on groups of 0 and 1 cluster offered 4 cycles apart (5.00 against 4).

The top's function checks were run with signoff on the mended RTL (--only
bench,coverage,mutants, and --only design). They passed:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 858 s
   figures: bench_last_beat_to_tile_ns=13.37 bench_tile_rate_pct=99.25 bench_score_cycles_per_cluster=4 bench_low_rate_tile_rate_pct=49.77 bench_code_to_ar_ns=24.96

The figures equal those recorded for the RTL before the change (section 3), and
runs last_cluster and short_layers pass with the same results (4.00, 4.00, 8.00 and 12.00 core cycles in
short_layers). The mutant draw gave 26 of 30 and 20 of 20, the four survivors being
the partition's known ones. signoff --early passed sdc, constrained and exceptions
on the top synthesized from the mended RTL against the placed partition's views.
The four-state run of the top passes.

The change was laid out (record cfe_top: closure on the designed clock,
section Runs top-route-o to top-signoff-s): the top was routed (run
top-route-o) and repaired in four rounds (top-eco-v, top-eco-w, top-eco-y,
top-eco-z). The timing sign-off of the first round (top-signoff-q) found one
code register's clock pin, u_scorer/code_q[15], at 69.7 ps of slew at TT (at
most 60); the third round moved it onto the leaf buffer beside it, and the
full sign-off of the fourth round's top (top-signoff-s) passed every check,
the gate-level simulation and equivalence on the routed netlist among them.
The lock check had no lock to compare in the clone where the function checks
above were made.
