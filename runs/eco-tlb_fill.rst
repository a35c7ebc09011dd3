=========================================================
eco-tlb_fill: A1 hold and transition repair of the fill
=========================================================

The A1 repair starts from the routed A0 fill of fill-14 (signed off whole)
and reads ``constraints/eco/tlb_fill_func.sdc`` (hold uncertainty 10 ps,
data transition 100 ps, clock transition 80 ps). The A1 fill does not sign
off. Three attempts, each on its own cause, left it short on two checks:
a few data pins over 100 ps at the slow corner, and setup by a few ps on
one input path. The figures of release 1.0 come from the third, in the
``make signoff`` run at ``035c1f2`` (record release-1.0).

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

The best figures are thus 116.0 ps (attempt 3) and -0.8 ps (attempt 1).
The repeaters took the worst pin from 144.4 to 116.0 ps. Keeping the
port cells cost the input path: attempt 1 could still size the port's
hold buffers.

3. Results of release 1.0
=========================

The table gives the fill before and after the repair of the release run.
Before is the A0 layout, by sign-off's A0 run and by the repair's own
extraction under the A1 constraints; after is the A1 layout.

================================ =================== ===================
Figure                           before (A0)         after (A1)
================================ =================== ===================
setup, sign-off SS               +2.3 ps             -2.9 ps (2 ends)
hold, sign-off FF                +3.4 ps (5 ps)      +1.0 ps (10 ps)
setup, repair's extraction       -10.3 ps            -11.0 ps
hold, repair's extraction        -0.1 ps             +1.4 ps
data pins over 100 ps, repair    570                 9 (worst 127.1 ps)
data pins over 100 ps, sign-off  n/a                 4 (worst 116.0 ps)
instances added                  --                  116 (0.24 %)
instances moved                  --                  129 (0.26 %)
instances resized                --                  421 (0.85 %)
hold cells, share of cell area   2.32 %              2.32 %
SLVT cells                       0.0 %               0.0 %
router markers                   0                   0
port nets whose wires moved      --                  59 of 1,766
new shapes in the A1 abstract    --                  20 (routing and cut)
================================ =================== ===================

The repair's rounds, by its own extraction (pins over its aim of 95 ps)::

    round 1        setup -14.8 ps, hold  1.2 ps, 130 pins
    round 2        setup -16.6 ps, hold -1.4 ps,  49 pins
    round 3        setup -14.5 ps, hold  1.5 ps,  35 pins
    slew round 1   setup -11.0 ps, hold  1.4 ps,  22 pins

Sign-off's lines for the misses (``signoff run signoff/tlb_fill_a1.toml``,
three jobs, 36 minutes)::

    slew/func/SS   4 pins over; worst rebuffer2730/A 0.116 ns (at most 0.1),
                   _31159_/A 0.1071 ns (at most 0.1)
    setup/func/SS  -0.002895 ns (at least 0), pte_data[55] to
                   u_pte.g_slot[1].data_q[55]$_DFF_P_/D; 2 of 15434 endpoints
                   miss, by 0.003803 ns in all

Every other check passed, the frozen check and the goals on added and
moved cells among them. Both misses stand in signoff/pending.

4. What was not done
====================

- A second round of sizes and repeaters was tried once in a scratch test
  and took the misses from 22 back to 41 pins over the aim, since the
  router moves neighbours of the nets it opens; one round is kept.
- Holding every untouched net as it is while the repair routes (as
  special wiring in a scratch database, spliced back) would stop the
  router's moves of neighbours, the cause of most new misses. It was not
  built.
- The input path needs a port budget that leaves the fill's side room for
  A1's hold uncertainty, or port cells that the repair may size; neither
  was changed for the release.
- Threshold-voltage swaps on the routed A1 fill (``flow/scripts/eco_swap.tcl``):
  each cell on a path under +3 ps, and each driver of a pin over 95 ps,
  takes its faster twin of the same outline and pins (RVT to LVT, LVT to
  SLVT), kept only where it gains and leaves hold through the cell at
  3 ps or more. No cell moves and no wire changes, so the router cannot
  move a neighbour. Run once by hand on this run's A1 fill database
  (11 seconds, four threads), by the repair's own extraction: setup from
  -11.0 to -1.5 ps (the one end left is the output ``rf_east_ofs[2]``
  under the SDC's 30 fF load), ``pte_data[55]`` to
  ``u_pte.g_slot[1].data_q[55]`` from -3.2 to +4.8 ps, the flat-timing
  path ``walk_valid[22]`` to ``slot_va[34]`` from -3.8 to +6.0 ps, hold
  unchanged at +1.4 ps, pins over 95 ps from 22 to 4 (worst
  ``rebuffer18472/A`` at 100.4 ps), 161 cells swapped (158 to SLVT,
  0.32 % of cells). The script is not yet a step of the flow, and no
  sign-off run has read its result.

