=========================================================
eco-tlb_fill: A1 hold and transition repair of the fill
=========================================================

The A1 repair ran on the routed A0 fill of fill-14 (the layout of commit
``8596720``, signed off whole) with ``make views-a1-tlb_fill`` at
``324b7e6``, four threads, reading ``constraints/eco/tlb_fill_func.sdc``
(hold uncertainty 10 ps, data transition 100 ps, clock transition 80 ps).
The A1 fill does not sign off: its whole run (``build/signoff/tlb_fill_a1``,
four jobs) passed 27 checks, the frozen check and the goals on added and
moved cells among them, and failed slack and electrical. Four data pins
stay over 100 ps and one input path misses setup by 0.8 ps.

1. Cause
========

The A0 fill was repaired to its own limit of 150 ps, and 570 data pins lie
between 100 and 150 ps. The A1 repair may size cells and add a few, and it
brought 570 pins down to 9 in three rounds (by its own extraction), but
each round also rerouted the nets that it touched, and in the fill's
crowded middle several of them came back longer. Four two-pin nets of 50
to 80 um stay over the limit. The driver of ``_33054_/A`` was an INVx4
with 80.7 um of wire at A0 and is an INVx6 with 70.1 um at A1, still at
144.4 ps. The scan input ``u_walks.slot_ppn[16]$_DFF_P_/SI`` lies 61.4 um
from its driver at A0 and 78.8 um at A1. The repair's setup fell from
-10.3 to -14.0 ps by its own extraction, which left one input path 0.8 ps
short at sign-off.

A test of six rounds in a scratch folder (not committed) did not converge:
the misses went from 26 to 11, 11 and 5 pins over the repair's aim, and
setup fell to -35.5 ps, with a pin at 166.2 ps.

2. Results
==========

The table gives the fill before and after the repair. Before is the A0
layout timed with the A1 constraints by the repair's own extraction.
Sign-off's figures are those of the whole runs of A0
(``build/signoff/tlb_fill``) and A1 (``build/signoff/tlb_fill_a1``).

================================ =================== ===================
Figure                           before (A0)         after (A1)
================================ =================== ===================
setup, sign-off SS               +2.3 ps             -0.8 ps (1 end)
hold, sign-off FF                +3.4 ps (5 ps)      +0.3 ps (10 ps)
setup, repair's extraction       -10.3 ps            -14.0 ps
hold, repair's extraction        -0.1 ps             +0.7 ps
data pins over 100 ps, repair    570                 9
data pins over 100 ps, sign-off  n/a                 4 (worst 144.4 ps)
instances added                  --                  77 (0.16 %)
instances moved                  --                  144 (0.29 %)
instances resized                --                  477 (0.97 %)
hold cells, share of cell area   2.32 %              2.32 %
SLVT cells                       0.0 %               0.0 %
router markers                   0                   0
================================ =================== ===================

Sign-off's lines for the misses are::

    slew/func/SS   4 pins over; worst _33054_/A 0.1444 ns (at most 0.1),
                   u_walks.slot_ppn[16]$_DFF_P_/SI 0.1203 ns (at most 0.1)
    setup/func/SS  -0.000839 ns (at least 0), pte_data[55] to
                   u_pte.g_slot[1].data_q[55]$_DFF_P_/D; 1 of 15434 endpoints miss

3. Next step
============

The A1 repair cannot take 570 pins from up to 150 ps to under 100 ps
with sizing and a few buffers in a fill at 64 % utilization. The A0 fill
must be built with A1's transition in view, as the top already is: its
placement, tree and routed repairs aim under 100 ps, so that A1 is left
with hold alone. That changes the A0 fill, and with it the top, and both
need their whole sign-off runs again.
