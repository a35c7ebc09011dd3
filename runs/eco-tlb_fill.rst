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
setup, sign-off SS               +6.3 ps             WHOLE_SETUP
hold, sign-off FF                -2.0 ps (1 end)     WHOLE_HOLD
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

WHOLE_RUN

5. Notes
========

The tree was not changed, but the repair's timer reads its worst clock
input slew 87.8 ps after the repair against 82.4 ps before (16 leaf
buffer inputs over 80 ps, 13 before), most likely through the neighbours
that were routed again beside the clock wires. Sign-off holds clock pins
to the 100 ps data limit and passes them; the 80 ps clock limit itself
is not judged by it, at A0 or A1.
