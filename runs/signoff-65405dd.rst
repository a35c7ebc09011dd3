===================================================
signoff-65405dd: make signoff from a clean checkout
===================================================

This record reports one run of ``make signoff`` at commit ``65405dd``, in
a fresh clone of the repository with an empty build folder, on the
project's machine of 15 cores. The commit holds the three RTL mends of
rows D1 to D3 of the Design review, the top's repairs with a 10 ps setup
aim, and the locked limits with a power goal at every level. The one
command built every level from its RTL to GDS, the A1 ECO of every level,
the hand-off views of both steppings, a recorded whole sign-off run of all
six configurations, and the own checks. It started at 06:48 and ended at
09:40 (UTC, 2026-12-23). Another run of ``make signoff`` was stopped
during the first minute of this one, and a third, at ``41c77d9``, was
stopped after its partition runs (record top-46); both shared the
machine with this run for a while, which slowed its sign-off runs.

1. Steps
========

The table gives the times that the run's log prints, to the minute.

=========================== ========== ======== =================
Step                        start      minutes  result
=========================== ========== ======== =================
synthesis, three levels     06:48      under 1  met by estimate
bank to GDS and views       06:48      3        bank-6 again
fill to GDS and views       06:51      13       fill-14 again
A1 ECO of the bank          07:04      2        no swap
A1 ECO of the fill          07:06      12       161 swaps
top to merged GDS           07:18      9        top-49
hand-off, A0                07:27      2        11 views a level
A1 ECO of the top           07:29      2
hand-off, A1                07:31      1
sign-off tlb_bank           06:51      55       SIGNOFF OPEN
sign-off tlb_fill           07:04      72       SIGNOFF OPEN
sign-off tlb_bank_a1        07:06      71       SIGNOFF OPEN
sign-off tlb_fill_a1        07:18      69       SIGNOFF OPEN
sign-off wooler_tlb         08:17      65       SIGNOFF OPEN
sign-off wooler_tlb_a1      08:27      65       SIGNOFF OPEN
own checks                  09:33      7        no failure
=========================== ========== ======== =================

The partitions' routed databases, A0 and A1, are those of release 1.0:
their DEF files equal, byte for byte, those that the flow built at
``c1b9193``, whose RTL is release 1.0's. The top is new (top-49), since
the top's RTL changed.

2. Verdicts
===========

================ ============== =========================================
Configuration    Verdict        Checks
================ ============== =========================================
tlb_bank         SIGNOFF OPEN   27 passed, goals open
tlb_fill         SIGNOFF OPEN   27 passed, goals open
wooler_tlb       SIGNOFF OPEN   27 passed, goals and levels open
tlb_bank_a1      SIGNOFF OPEN   28 passed, goals open
tlb_fill_a1      SIGNOFF OPEN   28 passed, goals open
wooler_tlb_a1    SIGNOFF OPEN   28 passed, goals and levels open
================ ============== =========================================

Every open item is a row of signoff/pending: the power goal of each
configuration. The tops' levels check is open only because their partitions end OPEN. The own checks report no failure at any level or stepping.

3. Figures
==========

Sign-off's figures of each configuration (``runs/signoff.csv``, and the
items of each run's report)::

                      bank     fill     top      bank A1  fill A1  top A1
    setup SS, ps      +11.4    +2.3     +34.8    +8.4     +4.9     +35.1
    hold FF, ps       +4.7     +3.4     +5.4     +3.9     +1.0     +2.8
    hold uncert., ps  5        5        5        10       10       10
    worst data, ps    108.3    137.4    58.7     92.7     97.0     94.6
    data limit, ps    150      150      150      100      100      100
    clock TT, ps      38.5     50.4     37.4     38.5     51.8     37.4
    port skew SS, ps  16.5     21.5     16.3     16.5     22.8     16.3
    IR drop, %        0.51     0.27     1.50     0.51     0.27     1.50
    power, mW         45.6     20.1     216.9    45.6     20.1     216.9
    mutants, %        97       87       97       97       87       97
    bench runs, s     42.5     36.4     41.4     41.5     37.6     39.3
    added / moved, %  --       --       --       0/0     0.23/0.26 0.03/0.02

The bench's runs took 36 to 43 s together in the function checks of
these runs, against sign-off's 40 s. They passed, and sign-off noted that
runs over 40 s make its gate-level and mutant checks slow.

4. Misses and their causes
==========================

Power, at every level. The locked limits give 32.0, 18.5 and 150.0 mW.
The workload keeps every SRAM clocked in every cycle, since no macro clock
is gated: in the bank the macros draw 43.4 of its 45.6 mW, and in the fill
16.7 of 20.1 mW. The figures equal release 1.0's, whose limits had no
power goal.
