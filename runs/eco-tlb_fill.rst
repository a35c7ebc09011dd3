=========================================================
eco-tlb_fill: A1 hold and transition repair of the fill
=========================================================

The A1 repair ran on the routed A0 fill of this build folder (layout of
commit ``6a626ba``, ``build/pnr/tlb_fill/results/6_final.odb``) with
``make eco-a1-tlb_fill`` at commit ``8791109``, four threads. It reads
``constraints/eco/tlb_fill_func.sdc`` (hold uncertainty 10 ps, data
transition 100 ps, clock transition 80 ps), extracts the routed wires,
and repairs with every clock net, clock driver and register held. The
result is ``build/eco/tlb_fill/final.odb`` with its DEF and GDS.

1. Cause
========

Under the A1 constraints the A0 fill misses the data transition limit on
88 pins at the slow corner (sign-off; the worst ``_47806_/A`` at
145.3 ps, behind the remapped driver ``remap17887``) and hold on one shift
path, ``u_alloc.g_bank[3].line_q[9]`` into the scan input of
``u_walks.slot_ppn[30]`` (-2.0 ps at the fast corner). The repair's own
extraction also read -3.5 ps of setup on one end, which sign-off reads
as +6.3 ps.

2. Repair
=========

The first round sized 161 drivers up and buffered 38 nets (41 buffers)
that sizing alone did not bring under 95 ps. Setup repair then swapped
two cells to LVT, and hold repair added one buffer.
Routing the new buffers put 15 pins over the limit again, so a second and
third round sized 28 more drivers and buffered four nets. The router ended
each round with no marker, and 714 nets were routed again in all.

The table gives the fill before and after the repair. Before is the A0
layout timed with the A1 constraints.

================================ =================== ===================
Figure                           before (A0)         after (A1)
================================ =================== ===================
setup, sign-off SS               +6.3 ps             +3.9 ps
hold, sign-off FF                -2.0 ps (1 end)     +2.3 ps
setup, repair's extraction       -3.5 ps (1 end)     +2.1 ps
hold, repair's extraction        -3.1 ps (5 ends)    +1.7 ps
data pins over 100 ps, SS        88                  0
instances added                  --                  46 (0.10 %)
instances moved                  --                  64 (0.14 %)
instances resized                --                  191 (0.41 %)
hold cells, share of cell area   2.2 %               2.2 %
SLVT cells                       0.0 %               0.0 %
router markers                   0                   0
================================ =================== ===================

Sign-off's quick check (``--only slack,electrical``, folder
``build/signoff/a1_quick_fill``) passed both checks::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.943 setup_slack_ns=0.003941 hold_slack_ns=0.002286

3. Notes
========

The tree was not changed, but the repair's timer reads its worst clock
input slew 87.1 ps after the repair against 82.4 ps before (15 leaf
buffer inputs over 80 ps, 13 before), most likely through the neighbours
that were routed again beside the clock wires. Sign-off holds clock pins to the 100 ps
data limit and passes them; the 80 ps clock limit itself is not judged by
it, at A0 or A1.

The whole sign-off run of the repaired fill is recorded below once it
ends.
