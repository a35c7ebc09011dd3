=========================================================
eco-tlb_fill: A1 hold and transition repair of the fill
=========================================================

The ``make signoff`` run at ``3a76fcf`` (record signoff-3a76fcf) repaired
fill-22, the fill with gated macro clocks built on the new build machine,
by the same scripts. Three rounds took the 84 data pins over the repair's
aim to none, adding 43 cells (0.09 %) and moving 40, and the swaps changed
9 cells (1 to LVT, 8 to SLVT). Its whole run passed 29 checks: SIGNOFF
PASS, with setup +4.9 ps (``alloc_req`` to ``u_walks.slot_take[0]``), hold
+3.2 ps, the worst data pin at 92.0 ps, and 0.091 % of cells added and
0.084 % moved. The text below is the record of release 1.0's A1 fill.

The ``make signoff`` run at ``65405dd`` (record signoff-65405dd) rebuilt
the same A1 database (the same DEF) from the same A0 fill, and its whole
run passed every check that it passed here. It ended SIGNOFF OPEN only on
the power goal that the locked limits have carried since (record
signoff-65405dd, section 4).

The A1 repair starts from the routed A0 fill of fill-14 (signed off whole)
and reads ``constraints/eco/tlb_fill_func.sdc`` (hold uncertainty 10 ps,
data transition 100 ps, clock transition 80 ps). Three attempts, each on
its own cause, left it short on two checks: a few data pins over 100 ps at
the slow corner, and setup by a few ps on one input path. The fourth, the
repair of the third followed by threshold-voltage swaps on the routed
database (``4381acf``), signs off whole: SIGNOFF PASS, with setup +4.9 ps,
hold +1.0 ps and the worst data pin at 97.0 ps. The figures below come from
the ``make signoff`` run of release 1.0 at ``48455d7`` in a clean clone
(record release-1.0), whose figures equal the first whole runs of this
layout at ``4381acf``.

1. Cause
========

The A0 fill is repaired to its own limit of 150 ps, and 570 of its data
pins lie between 100 and 150 ps under the A1 constraints. The A1 repair
may size cells and add a few (at most 3 % of the instances), and it brings
those pins down to a handful in three rounds. But each round routes again
the nets that it touched, some 500, and the router takes some of them, and
some of their neighbours, round the crowded middle of the fill (65 %
utilization, 105 overflowing gcells at global route). The misses that
remain are long nets: two-pin nets of about 51 um between a driver and one
load, which repair_design prices by its estimate and leaves alone, and
which read 100 to 150 ps once routed on M2 and M3.

The setup miss is an input path with both of its margins spent:
``pte_data[55]`` reaches ``u_pte.g_slot[1].data_q[55]`` through two hold
buffers of the A0 repair, the port buffer and a repeater, and A1's 10 ps
of hold uncertainty leaves no room to take a buffer out.

2. Attempts
===========

1. The A1 repair of ``324b7e6`` (three rounds of sizing, repair_design on
   the nets over the limit, setup and hold repair). Sign-off
   (``build/signoff/tlb_fill_a1`` at that commit): 4 pins over 100 ps,
   worst ``_33054_/A`` at 144.4 ps; setup -0.8 ps on the input path. Six
   rounds in a scratch test did not converge (setup -35.5 ps, a pin at
   166.2 ps). Its rerouted nets also moved 162 nets in the fill's edge
   margin, which broke the A1 top (record eco-wooler_tlb).
2. fill-15: the A0 fill built with A1's limit in view, repairs aimed at
   90 ps before routing and 95 ps after (record fill-15). The A0 fill
   itself then missed: three pins over 150 ps on a buffer chain that the
   router took round a crowded patch, and setup -11.0 ps by the flow's
   extraction against -7.9 ps for fill-14. It was reverted unsigned.
3. The A1 repair of ``ccbe139``, in the run of release 1.0: a repeater
   halfway along each long net with at most three loads close together,
   from the routed figures, ahead of repair_design; one last round of
   sizes and repeaters alone on the pins that the full rounds leave; the
   port nets and their cells kept and the edge margin closed, so that the
   top's wires still fit. Sign-off: 4 pins over 100 ps, worst
   ``rebuffer2730/A`` at 116.0 ps; setup -2.9 ps on the same input path
   (two endpoints, 3.8 ps in all); hold +1.0 ps.

4. The repair of attempt 3, then threshold-voltage swaps on the routed
   database (``flow/scripts/eco_swap.tcl``, a step of the A1 partition
   since ``4381acf``): each cell on a path under +3 ps, and each driver of
   a pin over 95 ps, takes its faster twin of the same outline and pins
   (RVT to LVT, LVT to SLVT), kept only where it gains and leaves hold
   through the cell at 3 ps or more. No cell moves and no wire changes, so
   the router cannot move a neighbour, which is what undid each further
   round of attempts 1 to 3. One pass of 145 swaps and a second with none
   (161 cells in all: 158 to SLVT, 3 to LVT, 0.32 % of cells). Sign-off:
   SIGNOFF PASS, no pin over 100 ps (worst 97.0 ps), setup +4.9 ps on the
   same input path, hold +1.0 ps.

The repeaters of attempt 3 took the worst pin from 144.4 to 116.0 ps, and
the swaps took the rest. Keeping the port cells had cost the input path
(attempt 1 could still size the port's hold buffers); the swaps on the
path's other cells gave it back.

3. Results
==========

The table gives the fill before and after A1. Before is the A0 layout, by
sign-off's A0 run and by the repair's own extraction under the A1
constraints; then the repaired layout by the repair's extraction; after is
the A1 layout, swaps included.

================================ ============== ============== ==============
Figure                           before (A0)    after repair   after (A1)
================================ ============== ============== ==============
setup, sign-off SS               +2.3 ps        --             +4.9 ps
hold, sign-off FF                +3.4 ps (5 ps) --             +1.0 ps (10 ps)
setup, repair's extraction       -10.3 ps       -11.0 ps       -1.5 ps
hold, repair's extraction        -0.1 ps        +1.4 ps        +1.4 ps
data pins over 100 ps, repair    570            9              1 (100.4 ps)
data pins over 100 ps, sign-off  n/a            --             0 (worst 97.0 ps)
instances added                  --             116 (0.24 %)   116 (0.24 %)
instances moved                  --             129 (0.26 %)   129 (0.26 %)
instances resized                --             421 (0.85 %)   421 (0.85 %)
instances swapped in Vt          --             0              161 (0.33 %)
hold cells, share of cell area   2.32 %         2.32 %         2.32 %
SLVT cells                       0.0 %          0.0 %          0.32 %
router markers                   0              0              0
port nets whose wires moved      --             59 of 1,766    59 of 1,766
new shapes in the A1 abstract    --             20             20
================================ ============== ============== ==============

The repair's rounds and the swaps, by the repair's own extraction (pins
over its aim of 95 ps)::

    round 1        setup -14.8 ps, hold  1.2 ps, 130 pins
    round 2        setup -16.6 ps, hold -1.4 ps,  49 pins
    round 3        setup -14.5 ps, hold  1.5 ps,  35 pins
    slew round 1   setup -11.0 ps, hold  1.4 ps,  22 pins
    swap pass 1    setup  -1.5 ps, hold  1.4 ps,   4 pins, 145 swaps
    swap pass 2    no swap that gains

The one end that the swaps leave under 0 by that extraction is the
output ``rf_east_ofs[2]`` under the SDC's 30 fF load; sign-off prices the
port by its budget and passes it.

Sign-off's lines (``signoff run signoff/tlb_fill_a1.toml --record``, three
jobs, 23 minutes, in the release run)::

    setup/func/SS   0.004938 ns (at least 0), pte_data[55] to
                    u_pte.g_slot[1].data_q[55]$_DFF_P_/D
    hold/func/FF    0.001033 ns (at least 0), lk_ctx[26] to u_alloc.ram_addr[26]$_DFF_P_/D
    slew/func/SS    0 pins over; worst u_alloc.g_bank[3].line_q[17]$_DFF_P_/SI
                    0.09699 ns (at most 0.1)
    cells_added_pct 0.23478 (at most 3)
    cells_moved_pct 0.26109 (at most 5)
    SIGNOFF PASS tlb_fill_a1: 29 passed; not applicable: antenna, rebuilt,
                    levels, faults, record

Every check passed, the frozen check (ports, pins, pin order, outline,
clock tree and logic unchanged), equivalence, LVS and DRC with the SLVT
cells among them.

4. What was not done
====================

- A second round of sizes and repeaters was tried once in a scratch test
  and took the misses from 22 back to 41 pins over the aim, since the
  router moves neighbours of the nets it opens; one round is kept.
- Holding every untouched net as it is while the repair routes (as
  special wiring in a scratch database, spliced back) would stop the
  router's moves of neighbours, the cause of most new misses. It was not
  built; the swaps made it unneeded here.
- The input path ``pte_data[55]`` keeps the two hold buffers of the A0
  repair and passes by 4.9 ps. A port budget that leaves the fill's side
  room for A1's hold uncertainty was not tried.
- The swaps aim at 3 ps of setup by the repair's extraction and keep
  3 ps of hold through each cell they change; they were not tried with
  other aims.
