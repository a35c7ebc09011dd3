=========================================================
eco-tlb_fill: A1 hold and transition repair of the fill
=========================================================

The A1 repair ran on the routed A0 fill of this build folder (layout of
commit ``6a626ba``, ``build/pnr/tlb_fill/results/6_final.odb``) with
``make eco-a1-tlb_fill``, four threads. It reads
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

2. First layout
===============

The first run (commit ``8791109``) sized 161 drivers up and buffered 38
nets in its first round, swapped two cells to LVT for setup and added one
hold buffer, and closed the last slew misses in two more rounds. Its
quick check (``build/signoff/a1_quick_fill``) passed slack and
electrical, with setup +3.9 ps and hold +2.3 ps. The whole run then
failed the frozen check on one cell of the tree::

    fail clock_tree: 1 changes: clkbuf_leaf_4__07754_ (was BUFx3_ASAP7_75t_L on
         clkbuf_2_1__f__07754_.Y at 54.648 75.33 MX, is BUFx3_ASAP7_75t_L on
         clkbuf_2_1__f__07754_.Y at 54.756 75.33 MX)

The leaf buffer had moved one site. The repair locked unchanged cells only
around its own legalization, and a repair step shifted the buffer aside to
make room for a larger neighbour. The whole run was stopped there.

3. Fix and second layout
========================

The tree's drivers and sinks are now locked from the start of the repair
to its end, and the repair's own frozen check compares the master and
place of every cell on a clock net, so that such a move stops the repair
before anything is written. The bank's layout came out the same byte for
byte under the new script.

The second run (commit ``d455624``) sized 161 drivers up and buffered 36
nets (39 buffers) in its first round, swapped two cells to LVT for setup
and added one hold buffer. Routing the new buffers left 17 pins over
95 ps, and two more rounds sized 24 drivers and buffered four nets. The
router ended each round with no marker, and 604 nets were routed again
in all.

The table gives the fill before and after the repair. Before is the A0
layout timed with the A1 constraints.

================================ =================== ===================
Figure                           before (A0)         after (A1)
================================ =================== ===================
setup, sign-off SS               +6.3 ps             +3.6 ps
hold, sign-off FF                -2.0 ps (1 end)     +2.3 ps
setup, repair's extraction       -3.5 ps (1 end)     +2.7 ps
hold, repair's extraction        -3.1 ps (5 ends)    +2.2 ps
data pins over 100 ps, SS        88                  0
instances added                  --                  44 (0.09 %)
instances moved                  --                  46 (0.10 %)
instances resized                --                  186 (0.40 %)
hold cells, share of cell area   2.2 %               2.2 %
SLVT cells                       0.0 %               0.0 %
router markers                   0                   0
================================ =================== ===================

4. Whole sign-off run
=====================

The whole run of the second layout (``signoff run signoff/tlb_fill_a1.toml
--record``, folder ``build/signoff/tlb_fill_a1``, four jobs, 56 minutes)
signed the A1 fill off::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS tlb_fill_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path runs from ``lk_ctx[1]`` to ``u_alloc.ram_addr[1]``
(+3.6 ps at the slow corner) and the worst hold path from ``pte_data[27]``
to ``u_pte.g_slot[2].data_q[27]`` (+2.3 ps at the fast corner). The frozen
check counted 44 cells added, 186 resized and 46 moved, 0.09 % and 0.10 %
of the 46,627 placed cells. Its figures are in ``runs/signoff.csv`` under
``tlb_fill_a1``.

5. Notes
========

The tree was not changed, but the repair's timer reads its worst clock
input slew 87.8 ps after the repair against 82.4 ps before (16 leaf
buffer inputs over 80 ps, 13 before), most likely through the neighbours
that were routed again beside the clock wires. Sign-off holds clock pins
to the 100 ps data limit and passes them; the 80 ps clock limit itself
is not judged by it, at A0 or A1.
