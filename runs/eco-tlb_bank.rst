=========================================================
eco-tlb_bank: A1 hold and transition repair of the bank
=========================================================

The A1 repair ran on the routed A0 bank of bank-6 (the layout of commit
``8596720``, ``build/pnr/tlb_bank/results/6_final.odb``, signed off whole)
with ``make views-a1-tlb_bank`` at the same commit, four threads. It reads
``constraints/eco/tlb_bank_func.sdc`` (hold uncertainty 10 ps, data
transition 100 ps, clock transition 80 ps), extracts the routed wires, and
repairs with every clock net, clock driver and register held. The result
is ``build/eco/tlb_bank/final.odb`` with its DEF and GDS.

1. Cause and repair
===================

Under the A1 constraints the A0 bank missed hold at one end by 0.1 ps at
the fast corner (the repair's own extraction) and the data transition
limit on one pin. The SRAM clock pins, which missed A1's 100 ps in the
earlier bank at 114.2 ps, read at most 58 ps now that each macro's clock
buffer stands beside it (bank-5), so A1 needs no change of the tree. One
round was enough: three drivers took a larger size, no buffer was added
and nothing moved. The 11 nets that the changes touched were routed again
and the router ended with no marker.

2. Results
==========

The table gives the bank before and after the repair. Before is the A0
layout timed with the A1 constraints, by the repair's extraction, and by
the whole sign-off runs of A0 (``build/signoff/tlb_bank``) and A1
(``build/signoff/tlb_bank_a1``), both at ``8596720``.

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
instances resized                --                  3 (0.02 %)
hold cells, share of cell area   4.90 %              4.91 %
SLVT cells                       0.0 %               0.0 %
router markers                   0                   0
================================ =================== ===================

The whole A1 run passed 29 checks, the frozen check among them (ports,
pins, pin order, outline, clock tree and logic unchanged), with the goals
of at most 3 % added and 5 % moved cells::

    setup/func/SS   0.008436 ns (at least 0), rf_valid to x_set[4]$_DFF_P_/D
    hold/func/FF    0.003852 ns (at least 0), rf_va[39] to x_rf_va[39]$_DFF_P_/D
    slew/func/SS    0 pins over; worst x_set[4]$_DFF_P_/D 0.09272 ns (at most 0.1)
    cells_added_pct 0 (at most 3)
    cells_moved_pct 0 (at most 5)

The own A1 checks of the bank (``make own-a1``) passed: clock-net
transition at most 75.6 ps at the slow corner, hold buffers 4.91 % and
SLVT 0 %.
