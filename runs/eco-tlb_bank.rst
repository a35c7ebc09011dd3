=========================================================
eco-tlb_bank: A1 hold and transition repair of the bank
=========================================================

The A1 repair ran on the routed A0 bank of this build folder (layout of
commit ``6a626ba``, ``build/pnr/tlb_bank/results/6_final.odb``) with
``make eco-a1-tlb_bank`` at commit ``8791109``, four threads. The script
of commit ``d455624``, which locks the tree's cells throughout, gives the
same layout byte for byte. It reads
``constraints/eco/tlb_bank_func.sdc`` (hold uncertainty 10 ps, data
transition 100 ps, clock transition 80 ps), extracts the routed wires,
and repairs with every clock net, clock driver and register held. The
result is ``build/eco/tlb_bank/final.odb`` with its DEF and GDS.

1. Cause
========

Under the A1 constraints the A0 bank missed hold at one end and the data
transition limit on four pins. The hold end is an input port path,
``lk_req[23]`` through the port buffer and one AO332 into
``x_set[5]$_DFF_P_/D`` (-1.1 ps at the fast corner by the repair's own
extraction, +1.4 ps at sign-off). The four slew pins are the inputs of two
repeaters behind hold buffers (``rebuffer2410/A`` 107.5 ps from
``hold4000``, ``rebuffer2941/A`` 104.1 ps from ``hold4035``).

2. Repair
=========

One round was enough. Nine drivers took a larger size for slew, two cells
on the hold path took slower forms (their setup stayed above 5 ps), and
no buffer was added. The 27 nets that the changes touched were routed
again and the router ended with no marker.

The table gives the bank before and after the repair. Before is the A0
layout timed with the A1 constraints.

================================ =================== ===================
Figure                           before (A0)         after (A1)
================================ =================== ===================
setup, sign-off SS               +5.2 ps             +4.9 ps
hold, sign-off FF                +1.4 ps             +3.6 ps
setup, repair's extraction       +4.9 ps             +3.8 ps
hold, repair's extraction        -1.1 ps (1 end)     +2.0 ps
data pins over 100 ps, SS        4                   0
SRAM clock pins over 100 ps, SS  3                   3
instances added                  --                  0 (0.00 %)
instances moved                  --                  5 (0.03 %)
instances resized                --                  11 (0.07 %)
hold cells, share of cell area   5.7 %               5.7 %
SLVT cells                       0.0 %               0.0 %
router markers                   0                   0
================================ =================== ===================

Sign-off's quick check (``--only slack,electrical``, folder
``build/signoff/a1_quick_bank``) passed slack in both modes at every
corner and failed electrical on three SRAM clock pins::

    fail slew/func/SS: 3 pins over; worst tag_half[0].u_rf.u_macro/rclk 0.1142 ns (at most 0.1),
         tag_half[0].u_rf.u_macro/wclk 0.1133 ns (at most 0.1)
    fail slew/func/TT: 1 pins over; worst tag_half[0].u_rf.u_macro/rclk 0.1007 ns (at most 0.1)

3. What stays open
==================

The SRAM clock pins belong to the frozen tree. The register file's
``rclk`` and ``wclk`` share one net from ``clkbuf_macro_tag_half_0__u_rf_u_macro``,
a BUFx12f (the largest clock buffer) about 45 um away on M5 and M6, and
its output already reads 87 ps. The A0 layout has the same figures, since
its sign-off holds these pins to the 150 ps data limit and not to the
80 ps clock limit. A trial that routed the three nets again with twice the
width and spacing on M2 to M6 made them worse (113.1 to 120.2 ps at
``rclk``), so only a change of the tree (a buffer beside the macro, or one
buffer for each clock pin) mends them.

4. Whole sign-off run
=====================

The whole run (``signoff run signoff/tlb_bank_a1.toml --record``, folder
``build/signoff/tlb_bank_a1``, four jobs, 33 minutes) passed 28 checks and
failed electrical alone, on the three SRAM clock pins above::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    FAIL  electrical   9 of 13 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL tlb_bank_a1 (not signed off): 28 passed; failed: electrical

Its frozen check found no change of ports, pins, outline, clock tree or
logic, and counted 0 cells added, 11 resized, 5 moved and 47 nets routed
again (``cells_moved_pct`` 0.03 against 5). Its figures are in
``runs/signoff.csv`` under ``tlb_bank_a1``.
