=========================================================
eco-wooler_tlb: A1 hold and transition repair of the top
=========================================================

The A1 repair of the top ran on the repaired A0 top of top-45 in the
``make signoff`` run of release 1.0, at commit ``035c1f2`` in a clean clone,
four threads (record release-1.0). It reads
``constraints/eco/wooler_tlb_func.sdc`` (hold uncertainty 10 ps on clk and
hclk, data transition 100 ps, clock transition 80 ps), times the
partitions by their A1 views (records eco-tlb_bank and eco-tlb_fill), and
merges their A1 layouts into its GDS.

1. Cause and repair
===================

The A0 top was built to leave A1 little to do. Its placement repair aims
at 90 ps and its routed repair at 95 ps, and the fill drives its refill
broadcast from both long edges, so that no net between partitions crosses
the spine (top-43 to top-45). Timed under the A1 constraints, the A0 top
had no pin over 100 ps (worst 96.1 ps) and one client input 1.0 ps short
of hold (``build/signoff/a0_under_a1_top45``).

The top keeps the A0 top's wires, which were routed against the
partitions' A0 abstracts. At ``324b7e6`` the A1 fill's repair had moved
162 of its nets in its 1 um edge margin, where the top's wires reach the
fill's pins, and the A1 top's whole run failed routing (4 opens, 25
spacing and cut markers) and LVS (14 shorts), each within 1 um of the
fill's west or east edge. Two changes of ``ccbe139`` mend it:

- the partitions' A1 repair keeps its port nets and their cells, and
  closes the free space of the margin with routing obstructions while it
  routes (record eco-tlb_fill);
- the top's repair compares each partition's A0 and A1 abstracts, makes
  every routing or cut shape that only the A1 abstract has an obstruction
  of the top, routes the top's nets within 0.2 um of one again around it,
  and takes the obstructions out once routed.

In the release run the bank's A1 abstract had no new shape and the fill's
had 20; 26 top nets were routed again, no clock net among them, and the
router ended with no marker. On the A1 fill of ``324b7e6`` (656 new
shapes) the same step, tried in a scratch folder, routed 471 nets again,
two clock nets among them, and a clock buffer's input then read 89.5 ps
against 80 ps: the margin held on the partitions' side is what keeps the
top's clock wires as they are.

One round of the repair then added one hold buffer::

    corner      setup              hold
               before    after   before    after
    slow         47.3     47.3      6.8     12.3
    fast        223.9    223.9      3.1      5.4
    added               1 (0.00 %)
    moved               0 (0.00 %)
    resized             0 (0.00 %)
    near new partition shapes  26 nets routed again, clock nets among them: none

The figures are the repair's own, with the 5 ps of hold margin that the
top keeps for the partitions' views.

2. Sign-off
===========

The whole A1 run (``signoff run signoff/wooler_tlb_a1.toml --record``,
seven jobs, 35 minutes) passed 28 checks, among them frozen (ports, pins,
pin order, outline, clock tree and logic unchanged), electrical, clocks,
routing, DRC, LVS, gate-level simulation, mutants and the goals (0.003 %
added, 0 % moved). It ends SIGNOFF OPEN, not signed off, on two checks
whose misses stand in signoff/pending:

    slack   min_period/func/SS: -0.003893 ns (at least 0), u_fill/clk
    levels  tlb_fill: build/signoff/tlb_fill_a1/report.json says OPEN

The minimum period is the A1 fill's own setup miss (-2.9 ps on its input
path, record eco-tlb_fill), which its timing model carries as a minimum
period on its clock pin. The top's own paths pass:

================================ =================== ===================
Figure                           before (A0)         after (A1)
================================ =================== ===================
setup, sign-off SS               +58.5 ps            +58.5 ps
hold, sign-off FF                +4.0 ps (5 ps)      +3.1 ps (10 ps)
worst data pin, SS               58.6 ps             96.1 ps
clock transition TT, registers   36.4 ps             36.4 ps
port skew, SS, clk               14.1 ps             14.1 ps
static IR drop, VDD              1.50 %              1.50 %
instances added                  --                  1 (0.003 %)
instances moved                  --                  0 (0.00 %)
hold cells, share of cell area   4.52 %              4.52 %
SLVT cells                       0.0 %               0.0 %
================================ =================== ===================

The own flat timing of the A1 hierarchy (runs/own_checks.rst) misses
setup by 3.8 ps at the slow corner on one path inside the fill
(``u_fill/u_walks.walk_valid[22]`` to ``u_fill/u_walks.slot_va[34]``);
every path through a partition boundary meets setup by 58.3 ps or more
and hold by 17.7 ps or more, and hold passes at both corners with 10 ps of
uncertainty (slow +12.3 ps, fast +3.9 ps).

3. Open
=======

- The A1 top signs off once the A1 fill does: its only misses are the
  fill's.
