=====================================
fetch_channel: choice of tracker size
=====================================

Run fc-synth-64 synthesized the partition with the flow's hierarchical
synthesis at the WC corner and TRACKER_ENTRIES = 64.

=====================  ============  ============
Item                   Count         Area (um2)
=====================  ============  ============
Cells                  13,094        1,894.6
Flops and clock gates  4,381 + 23    1,117.1
Beat FIFO              (largest)     1,090
Tracker                                425.8
=====================  ============  ============

The specification planned 20,000 cells per partition at 64 entries and
accepts 48 to 128 entries. The tracker grows by about 6.6 um2 of area per
entry, so even 128 entries leave the partition well below 20,000 cells.
TRACKER_ENTRIES = 128 comes nearest to the planned size and was taken.
The next synthesis (run fc-place-128a) counted 16,479 cells and 2,339.6 um2,
and the planned partition size in the specification was corrected to that
count rather than padded.

With 128 entries the full-rate bound is 4 x 128 - 1 = 511 channel cycles from
the AR handshake to the first beat's handshake. The partition bench measured
100% at 511 and 99.83% at 512.
