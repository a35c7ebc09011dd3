==================================================================
top-43 to top-45: refill copies on both edges of the fill, sign-off
==================================================================

top-43 is the top that the committed flow of ``3a4212c`` makes, built
on a new machine from a clean build folder (synthesis, both partitions
and the top, ``make top-final``, eight threads at the top). top-44 is
the top of ``50e4cf5``, whose fill drives its refill broadcast from both
of its long edges. Both were judged at A0 and under the A1 constraints
before the whole sign-off run of top-44.

1. Long nets under the A1 limit (top-43)
========================================

Sign-off's parasitics, slack and electrical checks were run on top-43
with the A1 configuration, with the A0 top and partitions standing in
for the A1 ones (``build/signoff/a0_under_a1_top43``). They left 10 pins
over A1's 100 ps at the slow corner::

    slew/func/SS   10 pins over; worst rebuffer3783/A 0.1415 ns (at most 0.1),
                   load_slew21551/A 0.1336 ns (at most 0.1)

Nine of the ten nets are refill nets, which the fill drove from pins on
its east edge to a buffer in the west channel and to banks 1 and 3. Each
crossed the fill, where no buffer can stand, and weaved between the M6
bands for 164 to 219 um. The tenth (123 um, 100.4 ps) is driven by a
BUFx12 of the top in the east channel. The refill words are listed below
with their length, read from the routed database.

================ ============= ========== ==========
Load pin         Fill output   Wire (um)  Slew (ps)
================ ============= ========== ==========
rebuffer3783     rf_va[43]     218.7      141.5
load_slew21551   rf_ppn[1]     202.2      133.6
load_slew19178   rf_ppn[6]     207.5      127.0
rebuffer27965    rf_ppn[0]     172.9      126.0
load_slew19198   rf_ofs[12]    180.9      121.8
load_slew19183   rf_ppn[13]    187.6      120.9
load_slew19528   rf_ppn[22]    164.3      120.3
load_slew18912   rf_ofs[9]     168.0      118.1
load_slew19189   rf_ppn[20]    167.1      102.1
================ ============= ========== ==========

The A1 repair may size and add a few cells, but none over the fill, and
the fill's own driver does not see the top's wire. So the A0 layout had
to change.

2. Change
=========

The fill drives its refill broadcast twice, from the same register:
``rf_west_*`` on its west edge for banks 0 and 2, and ``rf_east_*`` on
its east edge for banks 1 and 3. The fill's router buffers the west copy
across the fill inside the partition. At the top, each copy runs down its
own channel only. The fill was synthesized and laid out again (fill-12),
and the bank, whose outline follows the fill's area, came out the same.

3. Results of top-44
====================

The same checks under the A1 constraints (``build/signoff/a0_under_a1_top44``)
leave two pins over 100 ps, both on one net of the top's own, 31.6 um long,
that an AO332x1 drives. Sizing that gate mends it. No net between
partitions is over the limit. The A1 hold misses below are the ECO's to
mend, with 10 ps of hold uncertainty against A0's 5 ps::

    slew/func/SS   2 pins over; worst load_slew29255/A 0.1117 ns (at most 0.1),
                   _18492_/Y 0.1113 ns (at most 0.1)
    hold/func/FF   -0.004788 ns, cli3_req_data[48] to
                   g_port[3].u_register.out_data[48]$_DFF_P_/D; 52 of 10321 endpoints miss

The figures of both runs are given below.

================================= ========== ==========
Figure                            top-43     top-44
================================= ========== ==========
setup, flow's final report (ps)   +37.0      +41.4
hold, flow's final report (ps)    +6.2       +6.9
pins over 150 ps (A0)             0          0
pins over 100 ps (A1 limits)      10         2
worst data pin, A1 limits (ps)    141.5      111.7
setup, A1 limits, SS (ps)         +42.6      +49.5
hold, A1 limits, FF (ps)          -4.5       -4.8
================================= ========== ==========

4. top-45 and its whole sign-off run
====================================

The floorplan step now rounds each core width to the nearest site, which
takes the bank one column narrower (bank-6) and the fill back to 74.412 um
(fill-14), and the fill's routed repair runs one round. top-45 is the top
on those partitions, at ``8596720``: 364.986 x 229.230 um, 1.59:1. Its
routed repair, now judged against its own aim of 95 ps, ran three rounds
and ended with no pin over it. The flow's final report read setup
+47.3 ps and hold +9.1 ps. Under the A1 constraints
(``build/signoff/a0_under_a1_top45``) no pin is over 100 ps (worst
96.1 ps) and one client input misses hold by 1.0 ps, which the A1 repair
mends. So no net between partitions needs more than sizing at A1.

The first whole run (``signoff run signoff/wooler_tlb.toml --record``,
eight jobs, 85 minutes, at ``8596720``, started while the fill's own run
was still going)
passed 28 checks and failed the levels check alone::

    levels         tlb_fill: no run of its own has judged this GDS

The fill's run passed on the same GDS, but it had emptied its folder at
its start, and the top's run had read the partitions' reports before the
fill's was written. Its other figures were::

    setup/func/SS   0.05852 ns (at least 0), u_reply_slot.valid_q[5]$_DFF_P_/QN to g_stage[1].lk_req_q[33]$_DFF_P_/D
    hold/func/FF    0.004009 ns (at least 0), cli3_req_data[26] to g_port[3].u_register.out_data[26]$_DFF_P_/D
    port_skew/SS    0.014107 ns (at most 0.04715), 0 of 1658 port registers over
    slew/func/TT    36.409 ps (at most 60), 0 of 4483 clock pins over
    drop/VDD        1.5006 % (at most 2), 10.5 mV at u_bank2
    drc/deck        ran 258 rules on 171 of the die's 851 windows, no judged marker
    mutants         29 of 30 caught (control 17 of 20)
    die_area_um2    83666 (at most 85000)

The own checks of top-45 (``make own``) pass: flat timing of the whole
hierarchy at the slow corner (setup +27.4 ps) and the fast corner (hold
+7.8 ps) in both modes, clock-net transition at most 68.6 ps, hold buffers
4.52 %, aspect 1.59 and channels of 11.88 um.

The second whole run (eight jobs, 80 minutes, at ``324b7e6``, folder
``build/signoff/wooler_tlb``), started once the partitions' runs had
passed, gave SIGNOFF PASS with 29 checks passed, the levels check among
them (both partitions' runs say PASS on the same GDS), and the figures of
the first run. The DRC deck ran 258 rules on 171 of the die's 851 windows
with no judged marker, and LVS, routing, IR, gate-level simulation and
mutants passed as before.
