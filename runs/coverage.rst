=======================================
Line and branch coverage of both levels
=======================================

The sign-off command measures coverage on the RTL. It builds each level's
testbench with Verilator line coverage, runs every plusargs entry of the
design file, counts the instances of a module as one, and requires 90% of the
lines and 90% of the branches (both arms of each if and ?:, each case item).
The figures below come from these commands, run from the project root:

.. code-block:: console

   signoff run signoff/fetch_channel.toml --only coverage -j 4 --out build/cov/fc
   signoff run signoff/cfe_top.toml --only coverage -j 4 --out build/cov/top

``make coverage JOBS=4`` runs the same checks at both levels.

The first measurement already reached every line and branch at both levels,
with no exclusion and an empty ``coverage/uncovered.txt``, so no stimulus was
needed for the bar. The merged coverage data was then read per run to find
points that only one run reaches. Two of them showed behaviour at the
registers that no run checked:

* Rows in the upper SRAM of a table (clusters 256 to 511) were loaded and
  scored only by run budgets (clusters 510 and 511), and never read back
  through the staging words.
* A write to ERRORS was checked on channel 3 only.

Run table_load now loads predictor rows 44 and 300 and map rows 255 and 511,
which share their low eight address bits, and reads each row back with
TABLE_CTRL bit 1 while another row's data sits in the staging words. Run
errors clears the other seven ERRORS words one at a time with an all-ones
write and reads all eight words after each write. Both runs compare every read
with the reference model through the generated case files. A bit flipped in
one expected value of each run (a TABLE_DATA read of predictor row 300, and
the ERRORS word of channel 5) made the run end in BENCH FAIL.

The table below gives the coverage before and after these additions.

=============  ================  ================  ================  ================
Level          Lines before      Branches before   Lines after       Branches after
=============  ================  ================  ================  ================
fetch_channel  100% (181/181)    100% (69/69)      100% (181/181)    100% (69/69)
cfe_top        100% (697/697)    100% (269/269)    100% (697/697)    100% (269/269)
=============  ================  ================  ================  ================

Every run still passes (``--only lock,design,bench``: 7 of 7 runs at the
partition, 12 of 12 at the top), and the mutant scores are those of the
earlier mutant record. The table below gives them at ``-j 4``.

=============  ================  =================  ==========
Level          All (bar 85%)     Control (bar 70%)  Run time
=============  ================  =================  ==========
fetch_channel  27 of 30, 90.0%   17 of 20, 85.0%    75 s
cfe_top        26 of 30, 86.7%   19 of 20, 95.0%    756 s
=============  ================  =================  ==========

Coverage runs in the landing checks inside the bench step of each level
(``--only lock,design,bench,coverage``). The sign-off command runs the checks
of one call side by side, so this costs less than a step of its own. The
table below gives the times measured at ``-j 4``.

=============  ============  ==============  =====================
Level          Bench alone   Coverage alone  Bench with coverage
=============  ============  ==============  =====================
fetch_channel  17 s          17 s            22 s
cfe_top        23 s          25 s            35 s
=============  ============  ==============  =====================

Coverage counts reach, not checking. Some points are still reached by one run
only: the test clock mux (run latency with ``+scan=1``), the map SRAM select
for clusters above 255 at the start of a drain (run budgets), table read-back
and reads of unmapped addresses (run table_load), the ERRORS counters (run
errors), and in the partition the discard of the head burst after a core reset
(run core_reset). A change to one of those runs can drop
coverage below 100% without a failure elsewhere. Toggle coverage is not
measured, because the command holds hand-written RTL to lines and branches.
