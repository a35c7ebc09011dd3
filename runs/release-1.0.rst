================================================
release-1.0: make signoff from a clean checkout
================================================

Release 1.0 reports one run of ``make signoff`` at commit ``48455d7``, in
a fresh clone of the repository with an empty build folder, on the
project's machine of 15 cores. The one command built every level from
its RTL to GDS, the A1 ECO of every level (repair, and threshold-voltage
swaps in the partitions), the hand-off views of both steppings, a
recorded whole sign-off run of all six configurations, and the own
checks. It started at 15:37 and ended at 16:34 (UTC, 2026-12-22), 57
minutes, and exited with status 0. The runs' figures are in
runs/signoff.csv and the own checks' in runs/own_checks.rst, both
written by the run.

1. Steps
========

The layout steps ran one after another, and each sign-off run started as
soon as what it reads was built (``scripts/signoff/signoff_all.sh``): the
partitions' runs with three jobs each beside the layout of the tops, and
the two tops with seven jobs each once their own partitions' runs had
ended, since a top's run reads its partitions' reports when it starts.
The times are those that the run's log prints, to the minute.

=========================== ========== ======== =================
Step                        start      minutes  result
=========================== ========== ======== =================
synthesis, three levels     15:37      under 1  met by estimate
bank to GDS and views       15:37      1        bank-6 again
fill to GDS and views       15:38      2        fill-14 again
A1 ECO of the bank          15:40      under 1  no swap
A1 ECO of the fill          15:40      3        161 swaps
top to merged GDS           15:43      3        top-45 again
hand-off, A0                15:46      under 1  11 views a level
A1 ECO of the top           15:46      1
hand-off, A1                15:47      1        11 views a level
sign-off tlb_bank           15:38      13       SIGNOFF PASS
sign-off tlb_fill           15:40      22       SIGNOFF PASS
sign-off tlb_bank_a1        15:40      22       SIGNOFF PASS
sign-off tlb_fill_a1        15:43      23       SIGNOFF PASS
sign-off wooler_tlb         16:03      25       SIGNOFF PASS
sign-off wooler_tlb_a1      16:07      24       SIGNOFF PASS
own checks                  16:31      3        40 of 40 pass
=========================== ========== ======== =================

The layouts are the committed flow's at a fixed thread count. The A0
bank, fill and top that this run built are bank-6, fill-14 and top-45
again: every A0 row of runs/signoff.csv equals that of the earlier
release run at ``035c1f2``, and so do the A1 bank's rows.

2. Verdicts
===========

================ ============== =========================================
Configuration    Verdict        Checks
================ ============== =========================================
tlb_bank         SIGNOFF PASS   28 passed
tlb_fill         SIGNOFF PASS   28 passed
wooler_tlb       SIGNOFF PASS   29 passed, levels included
tlb_bank_a1      SIGNOFF PASS   29 passed, frozen and goals included
tlb_fill_a1      SIGNOFF PASS   29 passed, frozen and goals included
wooler_tlb_a1    SIGNOFF PASS   30 passed, frozen, goals and levels
                                included
================ ============== =========================================

signoff/pending is empty, so no verdict rests on a pending row. The own
checks passed 40 of 40.

3. Figures
==========

Sign-off's figures of each configuration (``runs/signoff.csv``, and the
items of each run's report)::

                      bank     fill     top      bank A1  fill A1  top A1
    setup SS, ps      +11.4    +2.3     +58.5    +8.4     +4.9     +58.5
    hold FF, ps       +4.7     +3.4     +3.7     +3.9     +1.0     +3.1
    hold uncert., ps  5        5        5        10       10       10
    worst data, ps    108.3    137.4    96.1 *   92.7     97.0     96.1
    data limit, ps    150      150      150      100      100      100
    clock TT, ps      38.5     50.4     36.4     38.5     51.8     36.4
    port skew SS, ps  16.5     21.5     14.1     16.5     22.8     14.1
    IR drop, %        0.51     0.27     1.50     0.51     0.27     1.50
    die, um2          8,515.6  13,461   83,666   8,515.6  13,461   83,666
    added / moved, %  --       --       --       0 / 0    0.23 /   0.003 /
                                                          0.26     0

    * the A0 top timed under the A1 constraints (record eco-wooler_tlb)

Own checks (``runs/own_checks.rst``): flat timing of the A0 hierarchy,
slow setup +27.4 ps and fast hold +7.8 ps; of the A1 hierarchy, slow setup
+6.0 ps and fast hold +3.9 ps with 10 ps of uncertainty. SLVT 0 % at
every level and stepping except the A1 fill, 0.32 % (0.11 % of the A1
design's cells); hold buffers under 5 % of cell area everywhere.

4. Misses and their causes
==========================

None. The earlier release run at ``035c1f2`` (07:29 to 08:56 the same
day, an hour and 27 minutes) ended with the A1 fill and the A1 top
SIGNOFF OPEN: setup -2.9 ps on the fill's input path ``pte_data[55]``,
four fill pins over 100 ps up to 116.0 ps, the top's minimum period
-3.9 ps from the fill's model, and the own A1 flat setup -3.8 ps inside
the fill. The threshold-voltage swaps of ``4381acf`` cleared all of them
(record eco-tlb_fill), and the rows were taken out of signoff/pending at
``48455d7``.

5. Notes
========

- The same layouts had been built once before in the working checkout at
  ``4381acf``, and whole runs of the three A1 configurations and the own
  A1 checks read them there; their figures equal this run's.
- The A1 repair of the partitions is that of ``ccbe139``, followed by the
  swap step of ``4381acf``.
- The earlier run at ``035c1f2`` took an hour and 27 minutes; its
  sign-off runs took 23 to 36 minutes each against 13 to 25 here, which
  is most of the difference.
