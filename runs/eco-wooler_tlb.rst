=========================================================
eco-wooler_tlb: A1 hold and transition repair of the top
=========================================================

The ``make signoff`` run at ``3a76fcf`` (record signoff-3a76fcf) repaired
top-52, the top on the gated partitions bank-9 and fill-22, by the same
scripts, timing the partitions by their A1 views of the same run. The
repair resized one cell and rerouted two nets. Its whole run passed 30
checks: SIGNOFF PASS, with setup +31.7 ps (``u_reply_slot.pending[1]`` to
``g_stage[1].lk_req_q[9]``), hold +2.4 ps (``wlk_pte_data[27]`` to the
walker link's spare PTE register), the worst data pin at 93.9 ps, and no
cell added or moved. The text below is the record of release 1.0's A1 top.

The A1 repair of the top ran on the repaired A0 top of top-45 in the
``make signoff`` run of release 1.0, at commit ``48455d7`` in a clean clone,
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
seven jobs) gives SIGNOFF PASS with 30 checks passed, among them frozen
(ports, pins, pin order, outline, clock tree and logic unchanged),
electrical, clocks, routing, DRC, LVS, gate-level simulation, mutants,
levels (both partitions' A1 runs say PASS) and the goals (0.003 % added,
0 % moved)::

    setup/func/SS       0.058531 ns (at least 0), u_reply_slot.valid_q[5]$_DFF_P_/QN
                        to g_stage[1].lk_req_q[33]$_DFF_P_/D
    min_period/func/SS  0.005918 ns (at least 0), u_fill/clk
    hold/func/FF        0.003104 ns (at least 0)
    slew/func/SS        0 pins over; worst load_slew22222/A 0.09609 ns (at most 0.1)
    SIGNOFF PASS wooler_tlb_a1: 30 passed; not applicable: antenna, rebuilt,
                        faults, record

The minimum period on ``u_fill/clk`` is the A1 fill's own setup slack as
its timing model carries it. In the earlier release run at ``035c1f2``
it read -3.9 ps, from the fill's setup miss of -2.9 ps, and the run ended
SIGNOFF OPEN on it and on the fill's open report; the fill's
threshold-voltage swaps (record eco-tlb_fill) closed both. The top itself
is the same layout in both runs: 26 nets routed again near the 20 new
shapes of the fill's A1 abstract, no router marker, one hold buffer.

================================ =================== ===================
Figure                           before (A0)         after (A1)
================================ =================== ===================
setup, sign-off SS               +58.5 ps            +58.5 ps
hold, sign-off FF                +4.0 ps (5 ps)      +3.1 ps (10 ps)
data pin of least slack, SS      58.6 ps (*)         96.1 ps
clock transition TT, registers   36.4 ps             36.4 ps
port skew, SS, clk               14.1 ps             14.1 ps
static IR drop, VDD              1.50 %              1.50 %
instances added                  --                  1 (0.003 %)
instances moved                  --                  0 (0.00 %)
instances resized                --                  0 (0.00 %)
instances swapped in Vt          --                  0 (0.00 %)
hold cells, share of cell area   4.52 %              4.52 %
SLVT cells, top's own            0.0 %               0.0 %
================================ =================== ===================

(*) a pin held to a partition model's tighter limit; timed under the
A1 constraints, the A0 top's worst pin had 96.1 ps (section 1).

The own flat timing of the A1 hierarchy (runs/own_checks.rst) passes at
both corners in both modes with 10 ps of hold uncertainty: slow setup
+6.0 ps (a path inside the fill), fast hold +3.9 ps; every path through a
partition boundary meets setup by 58.2 ps or more and hold by 17.2 ps or
more.

3. Open
=======

- Nothing of the A1 top stands in signoff/pending.
- The top keeps the A0 top's wires and routes again only its nets near
  new partition shapes; a partition repair that moved many wires in its
  edge margin would reroute clock nets of the top, as the scratch test on
  the A1 fill of ``324b7e6`` showed (section 1).
