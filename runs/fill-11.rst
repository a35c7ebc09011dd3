=========================================================
fill-11 and fill-12: clock tree, refill drive and M6 room
=========================================================

fill-11 is the fill of ``909319f``, with the changes that the own
clock-net check and the top's long nets asked for. fill-12 is the fill of
``50e4cf5``, which drives its refill broadcast from both long edges. Both
were built by ``make views-tlb_fill`` on eight threads for the tree and
route, from a clean build folder.

1. fill-11
==========

The own clock-net check failed the fill on 13 leaf buffer inputs of its
gated trees, up to 88.3 ps at the slow corner against 80 ps, where a
gated branch drove a leaf 60 um away. The tree builder now aims at 55 ps
and keeps at most 40 um between its cells. The refill outputs, which
cross the spine at the top, drive 30 fF in the fill's constraints, and
the routed fill gets the scripted repair before its final step (hold
margin 5 ps, setup margin 3 ps). The M6 bands that the fill leaves to the
top grew from a third to half of each slice of its height (88.4 um of
180.9), for the reasons given in the record of top-40 to top-42.

Sign-off's quick check (slack, electrical) passed with setup +1.0 ps and
hold +7.8 ps, and the clock-net check read 73.3 ps. A whole run of the
same layout on the new machine passed its first 23 checks, among them
slack, electrical, clocks, LVS, routing, equivalence, bench and
coverage, and was stopped when the refill copies of fill-12 replaced it.

2. fill-12
==========

The fill's ports changed: the refill broadcast leaves twice, as
``rf_west_*`` on the west edge (beside the walker link) and
``rf_east_*`` on the east edge, both from the one refill register. The
outline and macros stay as they were, 74.412 x 180.9 um. The flow's own
final report read::

    slow  setup wns    -6.1 ps tns     -97.2 ps (33)  hold wns    20.3 ps
    fast  setup wns    85.7 ps tns       0.0 ps (0)   hold wns     8.8 ps
    cells 46733, area 6807.9 um2, utilization 63.5 % with macros

Its extraction reads setup about 7 ps worse than sign-off's on the fill,
as in fill-11 (-7.8 ps against +1.0 ps). Sign-off's slack, electrical
and parasitics checks passed on fill-12, and its whole run is given in
section 3. The own checks of the fill (``make own-tlb_fill``) all passed:
scan shift, SLVT 0 %, hold buffers 2.25 % of cell area, cell counts, the
floorplan figures (placed utilization 62.8 %, M6 reserve 0.489, no pin
off its side) and clock transition, whose worst pins are::

    75.9  buffer     clkbuf_macro_u_alloc_g_bank_3__u_copy_u_macro/A
    75.8  buffer     clkbuf_leaf_70_clk/A
    75.7  buffer     clkbuf_leaf_71_clk/A

3. Whole sign-off of fill-12
============================

The whole run (``signoff run signoff/tlb_fill.toml --record``, four jobs,
43 minutes, folder ``build/signoff/tlb_fill``) passed 27 checks and failed
the die-area goal alone::

    goals          die_area_um2: 13471 (at most 13470)
    setup/func/SS  0.000941 ns (at least 0), inv_accept to u_walks.walk_poisoned[27]$_SDFF_PP0_/D
    hold/func/FF   0.006497 ns (at least 0), lk_valid[3] to u_alloc.ram_enable[3]$_SDFF_PP0_/D
    slew/func/SS   0 pins over; worst load_slew14649/A 0.1336 ns (at most 0.15)
    drop/VDD       0.26957 % (at most 1)
    mutants        27 of 30 caught, control 19 of 20

The refill copies added 2.1 um2 of cells, and the floorplan step, which
rounded the core width up to a whole site, gave the fill one more column
(74.466 um wide, 13,471 um2, against the goal's 13,470). The width is now
rounded to the nearest site, which puts the fill back at 74.412 um and
54.0 % and takes the bank one column narrower, 100.764 um at 52.0 %.
fill-13 and bank-6 are those layouts.

4. fill-13 and fill-14: the routed repair's rounds
==================================================

fill-13 passed sign-off's slack check (setup +1.3 ps, hold +5.2 ps) and
failed its electrical check on one pin::

    slew/func/SS   1 pins over; worst rebuffer15804/A 0.1501 ns (at most 0.15)

The routed repair had run its three rounds, because its setup goal of
3 ps was never met by its own extraction, which reads the fill's input
paths 7 to 10 ps below sign-off (fill-12: -6.1 against +0.9 ps). Each
round added hold buffers on those paths. The rounds read::

    eco: round 1, setup -10.3 ps, hold 4.9 ps, 0 data pins over the slew limit
    eco: round 2, setup -10.7 ps, hold 5.1 ps, 0 data pins over the slew limit
    eco: round 3, setup -14.3 ps, hold 5.5 ps, 1 data pins over the slew limit

and round 3 left ``rebuffer15804/A`` at 157.8 ps. The fill's repair now
runs one round (fill-14). Its settings are an input of the route stage,
so a change of them routes the fill again. The repair script also counts
a round's slew misses against its own aim rather than the SDC's limit,
and stops once a round leaves hold and slew clean and gains no setup.
fill-14's final report reads setup -7.9 ps and hold +8.8 ps (fast), with
no pin over the limit.

5. Whole sign-off of fill-14
============================

fill-14, the fill of ``8596720``, passed its whole run (four jobs, 46
minutes, folder ``build/signoff/tlb_fill``), 28 checks::

    setup/func/SS  0.002325 ns (at least 0), pte_data[55] to u_pte.g_slot[1].data_q[55]$_DFF_P_/D
    hold/func/FF   0.003426 ns (at least 0), pte_data[22] to u_pte.g_slot[3].data_q[22]$_DFF_P_/D
    slew/func/SS   0 pins over; worst rebuffer15804/A 0.1374 ns (at most 0.15)
    drop/VDD       0.26957 % (at most 1)
    die_area_um2   13461 (at most 13470)

Port-register skew was 21.5 ps, lines and branches were all covered, and
27 of 30 mutants were caught (19 of 20 in control logic). The own checks
passed: the worst clock-net pin reads 69.5 ps at the slow corner, hold
buffers take 2.32 % of the cell area, and placed utilization is 64.4 %.
The figures of the four layouts are given below.

=========================== ========= ========= ========= =========
Figure                      fill-11   fill-12   fill-13   fill-14
=========================== ========= ========= ========= =========
width (um)                  74.412    74.466    74.412    74.412
refill copies               one       two       two       two
repair rounds               3         3         3         1
setup, sign-off (ps)        +1.0      +0.9      +1.3      +2.3
hold, sign-off (ps)         +7.8      +6.5      +5.2      +3.4
worst data pin (ps)         n/a       133.6     150.1     137.4
verdict                     quick     goal      slew      PASS
=========================== ========= ========= ========= =========
