===================================================
signoff-3a76fcf: make signoff from a clean checkout
===================================================

This record reports one run of ``make signoff`` at commit ``3a76fcf``, in
a fresh clone of the repository with an empty build folder, on a new build
machine of 15 cores. The commit holds the gated macro clocks of
``8ee4593`` with their layout scripts (record bank-7), the bench's queue
checks in the stream run, and the three layout settings that the new
machine needed (section 2). The one command built every level from its
RTL to GDS, the A1 ECO of every level, the hand-off views of both
steppings, a recorded whole sign-off run of all six configurations, and
the own checks. It started at 18:58 and ended at 20:23 (UTC, 2026-12-23).
CI (``.ci/run`` in another clean clone, with an empty home folder) ran
beside it for 13 minutes, and passed its ten checks.

1. Steps
========

The table gives the times that the run's log prints, to the minute.

=========================== ========== ======== =================
Step                        start      minutes  result
=========================== ========== ======== =================
synthesis, three levels     18:58      under 1  met by estimate
bank to GDS and views       18:59      1        bank-9
fill to GDS and views       19:00      2        fill-22
A1 ECO of the bank          19:02      1        no swap
A1 ECO of the fill          19:03      2        9 swaps
top to merged GDS           19:05      3        top-52
hand-off, A0                19:08      1        11 views a level
A1 ECO of the top           19:09      1
hand-off, A1                19:10      1
sign-off tlb_bank           19:00      23       SIGNOFF PASS
sign-off tlb_fill           19:02      34       SIGNOFF PASS
sign-off tlb_bank_a1        19:03      34       SIGNOFF PASS
sign-off tlb_fill_a1        19:05      35       SIGNOFF PASS
sign-off wooler_tlb         19:37      38   SIGNOFF PASS
sign-off wooler_tlb_a1      19:40      37   SIGNOFF PASS
own checks                  20:18     5   40 of 40
=========================== ========== ======== =================

A trial build of ``12789f2`` in another folder gave the same DEF files for
bank, fill and top, byte for byte, so its quick sign-off runs judged the
layouts of this run (section 2).

2. The new build machine
========================

The layouts of bank-7, fill-20 and top-50 (record bank-7) were built on
the machine of that day, whose databases are gone. Synthesis on the new
machine, with the same tools and settings, gives other netlists: the bank
has 11,606 cells against 11,502 and the fill 31,853. It gives the same
netlist on every run here. The first build at ``5ec9114`` met three
faults, each fixed in the commit named.

- The tree builder rooted the fill's tree on an ``INVx8``, so no leaf had
  an uninverted path from the clock port, and the post-tree script, which
  joins each macro clock gate to the tree net beside a register leaf,
  stopped. The partitions' trees are built from buffers alone since
  ``1e2556e``. The bank's tree, already of buffers, came out the same.
- bank-8 (``1e2556e``) missed hold in sign-off by 1.9 ps::

      hold/func/FF: -0.001902 ns (at least 0), rf_va[18] to x_set[0]$_DFF_P_/D

  The set index registers take eight lookup, refill and invalidate bits
  through one ``AO332`` each and are clocked about 22 ps after the
  registers' mean at FF and 38 ps before it at SS, so these inputs have
  little room either way. The routed repair's hold buffer step judged each
  try by the worst slack of the end, which did not move while another
  path missed by as much, so it kept no buffer for ``rf_va[18]``; its
  second round then found the setup of ``lk_req[19]`` too close. Since
  ``12789f2`` each try is judged by the slack through its own buffer, the
  step takes up to eight paths an end, and the bank's repair takes two
  rounds.
- fill-21 (``1e2556e``) passed every check but the die area goal:
  13,471 um2 against 13,470, from a core at 53.98 % of the nearest column.
  Since ``12789f2`` the floorplan takes a column less where the nearest
  one would pass the goal (13,461.1 um2 and 54.02 %).

========================= ============== ============== =============
Figure                    bank-8         bank-9         fill-22
========================= ============== ============== =============
setup, SS                 +3.2 ps        +2.7 ps        +5.2 ps
hold, FF                  -1.9 ps        +6.8 ps        +8.0 ps
die area                  8,524.7 um2    8,524.7 um2    13,461.1 um2
========================= ============== ============== =============

3. Verdicts
===========

================ ============== =========================================
Configuration    Verdict        Checks
================ ============== =========================================
tlb_bank         SIGNOFF PASS   28 passed
tlb_fill         SIGNOFF PASS   28 passed
wooler_tlb       SIGNOFF PASS   29 passed
tlb_bank_a1      SIGNOFF PASS   29 passed
tlb_fill_a1      SIGNOFF PASS   29 passed
wooler_tlb_a1    SIGNOFF PASS   30 passed
================ ============== =========================================

Every configuration is signed off, and signoff/pending is empty. Each
top's levels check read its partitions' reports of this run as PASS. The
own checks pass, 40 of 40 (``runs/own_checks.rst``); the flat timing of the
hierarchy reads slow setup +12.7 ps and fast hold +7.0 ps at A0, and
+12.9 ps and +2.0 ps at A1 with 10 ps of hold uncertainty.

4. Figures
==========

Sign-off's figures of each configuration (``runs/signoff.csv``, and the
items of each run's report)::

                      bank     fill     top      bank A1  fill A1  top A1
    setup SS, ps      +2.7     +5.2     +33.6    +8.0     +4.9     +31.7
    hold FF, ps       +6.8     +8.0     +5.4     +1.8     +3.2     +2.4
    hold uncert., ps  5        5        5        10       10       10
    worst data, ps    123.5    123.5    93.9 *   93.1     92.0     93.9
    data limit, ps    150      150      150      100      100      100
    clock TT, ps      39.5     49.7     36.9     39.5     49.7     36.9
    port skew, ps     17.5     25.4     13.9     17.6     27.6     13.9
    IR drop, %        0.21     0.22     0.73     0.21     0.22     0.73
    power, mW         21.8     16.6     118.3    21.8     16.6     118.3
    macro power, mW   19.8     13.4     103.8    19.8     13.4     103.8
    mutants, %        97       97       97       97       97       97
    bench runs, s     21.3     20.8     23.8     22.7     21.6     25.5
    added / moved, %  --       --       --       0/0.006  0.09/0.08 0/0

    * the A0 top timed under the A1 constraints (make transition-a0)

Sign-off's electrical check names the pin of least slack. Every pin of the
A1 configurations and of the A0 partitions is held to the same limit, so
that pin has the largest transition there. The A0 top's run names
``u_fill/c_req[120]`` at 60.9 ps against the 109.2 ps that the fill's model
gives it, while top pins under the 150 ps limit have more. ``make
transition-a0`` times each A0 layout of this build again under its A1
constraints, which hold every pin to 100 ps at most: the top's worst pin
is then ``load_slew18119/A`` at 93.9 ps against 100 ps, the bank's
``rebuffer885/Y`` at 123.5 ps and the fill's ``rebuffer15788/A`` at
123.5 ps, the pins that the A0 runs name.

The bank's and the fill's mutant draws each leave one survivor in 30 and
the fill's control draw one in 20 (Verification, section 2.5). Power is
timed at TT on the workload run. Every arc into or out of an SRAM is an
estimate, since the macros have a typical timing view only.

5. Not checked
==============

- The macros have typical timing views only, so their arcs at SS and FF
  are estimates.
- Sign-off's DRC deck ran on a sample of windows at each level (36 of the
  bank's 99, 36 of the fill's 152, 171 of the top's 851); its markers in
  rules that stock blocks break too are not judged.
- The four top survivors (6, 98, 101 and 105) are proved by
  ``make mutant-proofs``, which ran outside this run (Verification,
  section 3). The bank's and the fill's survivors are neither caught nor
  proved.
- The flow's own extraction read the A1 bank's hold at -6.2 ps where
  sign-off read +1.8 ps; the cause is the reference pin of the port
  budgets (record bank-7, section 3), and the flow's figures were not
  used to judge.
