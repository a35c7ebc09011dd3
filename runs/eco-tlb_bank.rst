=========================================================
eco-tlb_bank: A1 hold and transition repair of the bank
=========================================================

The ``make signoff`` run at ``3a76fcf`` (record signoff-3a76fcf) repaired
bank-9, the bank with gated macro clocks built on the new build machine, by
the same scripts. The repair resized 8 cells and moved 1, and the swap step
changed nothing. Its whole run passed 29 checks: SIGNOFF PASS, with setup
+8.0 ps (``inv_valid`` to ``x_req[31]``), hold +1.8 ps (``rf_valid`` to
``x_set[0]``), the worst data pin at 93.1 ps, no cell added and 0.006 % of
cells moved. The repair's own extraction read hold -6.2 ps at two ends,
with the port budgets' reference pin that the flow takes (record bank-7,
section 3). The text below is the record of release 1.0's A1 bank.

The ``make signoff`` run at ``65405dd`` (record signoff-65405dd) rebuilt
the same A1 database (the same DEF) from the same A0 bank, and its whole
run passed every check that it passed here. It ended SIGNOFF OPEN only on
the power goal that the locked limits have carried since (record
signoff-65405dd, section 4).

The A1 repair ran on the routed A0 bank of bank-6 (signed off whole) in the
``make signoff`` run of release 1.0, at commit ``48455d7`` in a clean clone,
four threads (record release-1.0). The A0 bank that this run built is bank-6
bit for bit: its sign-off figures match those of the run at ``8596720``.
The repair reads ``constraints/eco/tlb_bank_func.sdc`` (hold uncertainty
10 ps, data transition 100 ps, clock transition 80 ps), extracts the routed
wires, and repairs with every clock net, clock driver and register held.
Since ``ccbe139`` it also keeps the bank's port nets and the cells on them,
and closes the free space of the 1 um edge margin with routing obstructions
while it routes (5,726 of them), so that the A1 abstract's margin is the
A0 abstract's and the top's wires there still fit. Since ``4381acf`` the
threshold-voltage swap step follows the repair (record eco-tlb_fill); on
the bank it found no path under its 3 ps target and no pin over 95 ps,
and swapped nothing. The result is
``build/eco/tlb_bank/final.odb`` with its DEF and GDS.

1. Cause and repair
===================

Under the A1 constraints the A0 bank missed hold at one end by 0.1 ps at
the fast corner (the repair's own extraction) and the data transition
limit on one pin. The SRAM clock pins, which missed A1's 100 ps in the
earlier bank at 114.2 ps, read at most 58 ps now that each macro's clock
buffer stands beside it (bank-5), so A1 needs no change of the tree. One
round was enough: two drivers took a larger size, no buffer was added and
nothing moved. The 10 nets that the changes touched were routed again, the
router ended with no marker, and no port net's wire changed. (Before the
ports were kept, at ``8596720``, three drivers took a larger size, one of
them on a port net.)

2. Results
==========

The table gives the bank before and after the repair. Before is the A0
layout timed with the A1 constraints, by the repair's extraction, and by
the whole sign-off runs of A0 and A1 in the run of release 1.0
(``build/signoff/tlb_bank`` and ``tlb_bank_a1`` of that run's build folder),
at ``48455d7``.

================================ =================== ===================
Figure                           before (A0)         after (A1)
================================ =================== ===================
setup, sign-off SS               +11.4 ps            +8.4 ps
hold, sign-off FF                +4.7 ps (5 ps)      +3.9 ps (10 ps)
setup, repair's extraction       +10.2 ps            +9.4 ps
hold, repair's extraction        -0.1 ps (1 end)     +1.8 ps
data pins over 100 ps, SS        1                   0 (worst 92.7 ps)
instances added                  --                  0 (0.00 %)
instances moved                  --                  0 (0.00 %)
instances resized                --                  2 (0.01 %)
instances swapped in Vt          --                  0 (0.00 %)
hold cells, share of cell area   4.90 %              4.91 %
SLVT cells                       0.0 %               0.0 %
router markers                   0                   0
================================ =================== ===================

The whole A1 run passed 29 checks, the frozen check among them (ports,
pins, pin order, outline, clock tree and logic unchanged), with the goals
of at most 3 % added and 5 % moved cells::

    setup/func/SS   0.008436 ns (at least 0), rf_valid to x_set[4]$_DFF_P_/D
    hold/func/FF    0.003853 ns (at least 0), rf_va[39] to x_rf_va[39]$_DFF_P_/D
    slew/func/SS    0 pins over; worst x_set[4]$_DFF_P_/D 0.09272 ns (at most 0.1)
    cells_added_pct 0 (at most 3)
    cells_moved_pct 0 (at most 5)

The own A1 checks of the bank are in runs/own_checks.rst, from the same
run.
