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
