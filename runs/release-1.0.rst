================================================
release-1.0: make signoff from a clean checkout
================================================

Release 1.0 reports one run of ``make signoff`` at commit ``035c1f2``, in
a fresh clone of the repository with an empty build folder, on the
project's machine of 15 cores. The one command built every level from
its RTL to GDS, the A1 repair of every level, the hand-off views of both
steppings, a recorded whole sign-off run of all six configurations, and
the own checks. It started at 07:29 and ended at 08:56 (UTC), an hour and 27 minutes.
The runs' figures are in runs/signoff.csv and the own checks' in
runs/own_checks.rst, both written by the run.

1. Steps
========

The layout steps ran one after another, and each sign-off run started as
soon as what it reads was built (``scripts/signoff/signoff_all.sh``): the
partitions' runs with three jobs each beside the layout of the tops, and
the two tops with seven jobs each once their own partitions' runs had
ended, since a top's run reads its partitions' reports when it starts.

=========================== ========== ======== =================
Step                        start      minutes  result
=========================== ========== ======== =================
synthesis, three levels     07:29      under 1  met by estimate
bank to GDS and views       07:29      2        bank-6 again
fill to GDS and views       07:31      4        fill-14 again
A1 repair of the bank       07:35      under 1
A1 repair of the fill       07:35      5
top to merged GDS           07:40      3        top-45 again
hand-off, A0                07:43      1        11 views a level
A1 repair of the top        07:44      1
hand-off, A1                07:45      1        11 views a level
sign-off tlb_bank           07:31      23       SIGNOFF PASS
sign-off tlb_fill           07:35      36       SIGNOFF PASS
sign-off tlb_bank_a1        07:35      35       SIGNOFF PASS
sign-off tlb_fill_a1        07:40      36       SIGNOFF OPEN
sign-off wooler_tlb         08:11      35       SIGNOFF PASS
sign-off wooler_tlb_a1      08:17      35       SIGNOFF OPEN
own checks                  08:52      4        1 of 40 fail
=========================== ========== ======== =================

The layouts are the committed flow's, and the flow repeats exactly: the
bank, fill and top that this run built are bank-6, fill-14 and top-45 bit
for bit (the fill's views equal the earlier hand-off's, and the A0
sign-off figures of every level equal those of their earlier runs).

2. Verdicts
===========

================ ============== =========================================
Configuration    Verdict        Checks
================ ============== =========================================
tlb_bank         SIGNOFF PASS   28 passed
tlb_fill         SIGNOFF PASS   28 passed
wooler_tlb       SIGNOFF PASS   29 passed, levels included
tlb_bank_a1      SIGNOFF PASS   29 passed, frozen and goals included
tlb_fill_a1      SIGNOFF OPEN   27 passed; open: slack, electrical
wooler_tlb_a1    SIGNOFF OPEN   28 passed; open: slack, levels
================ ============== =========================================

``SIGNOFF OPEN`` means that every miss stands under a row of
signoff/pending; it is not a sign-off. The A1 top's routing and LVS
passed. The own
checks passed 39 of 40; the A1 hierarchy's flat setup at the slow corner
in func mode failed.

3. Figures
==========

Sign-off's figures of each configuration (``runs/signoff.csv``, and the
items of each run's report)::

                      bank     fill     top      bank A1  fill A1  top A1
    setup SS, ps      +11.4    +2.3     +58.5    +8.4     -2.9     +58.5
    hold FF, ps       +4.7     +3.4     +4.0     +3.9     +1.0     +3.1
    hold uncert., ps  5        5        5        10       10       10
    worst data, ps    108.3    137.4    58.6     92.7     116.0    96.1
    data limit, ps    150      150      *        100      100      100
    clock TT, ps      38.5     50.4     36.4     38.5     51.8     36.4
    port skew SS, ps  16.5     21.5     14.1     16.5     22.8     14.1
    IR drop, %        0.51     0.27     1.50     0.51     0.27     1.50
    die, um2          8,515.6  13,461   83,666   8,515.6  13,461   83,666
    added / moved, %  --       --       --       0 / 0    0.23 /   0.003 /
                                                          0.26     0

    * the top's worst pin is a fill input, held to its model's 99.7 ps

Own checks (``runs/own_checks.rst``): flat timing of the A0 hierarchy,
slow setup +27.4 ps and fast hold +7.8 ps; of the A1 hierarchy, slow setup
-3.8 ps and fast hold +3.9 ps with 10 ps of uncertainty. SLVT 0 % and hold
buffers under 5 % of cell area at every level and stepping.

4. Misses and their causes
==========================

- tlb_fill_a1, electrical: 4 data pins over 100 ps, worst 116.0 ps, on
  long nets that the router takes round the fill's crowded middle when
  the repair opens them or their neighbours (record eco-tlb_fill).
- tlb_fill_a1, slack: setup -2.9 ps on the input path ``pte_data[55]``,
  whose two hold buffers A1's hold uncertainty will not let go (record
  eco-tlb_fill).
- wooler_tlb_a1, slack and levels: the fill's model carries its setup
  miss as a minimum period of u_fill/clk (-3.9 ps), and the fill's report
  is open (record eco-wooler_tlb).
- Own flat timing of A1, slow func: -3.8 ps on one path inside the fill.

Each stands in signoff/pending with its figure.

5. Notes
========

- The same commands had run once before on an earlier machine, at a
  commit whose work was not kept; this run at ``035c1f2`` repeats it from
  a clean clone, and its figures equal that run's in every row of
  runs/signoff.csv. The sign-off runs took about half as long here.
- The flow repeats exactly at a fixed thread count: the layouts of this
  run are bank-6, fill-14 and top-45 bit for bit, with the A1 repairs of
  ``ccbe139``.
