================================================================
top-37: repair buffers in their regions, regions off at the tree
================================================================

top-37 is the first top on the rebuilt machine. It ran on the partitions'
routed views, built afresh there, with the RTL and floorplan of top-35 and
the tree options of top-35, now in the make include. It ran on eight
threads in the main build folder, from the floorplan to the merged GDS. Two
changes were judged on the way, each over a fixed database in a scratch
folder.

1. Changes
==========

* Before each legalization in placement, a buffer or inverter that belongs
  to no region joins the region of most of its neighbours (the driver and
  the loads of its nets) at their middle. It ran on 3,158 cells ahead of
  detailed placement and on 174 after the timing repair.
* The placement regions are removed ahead of the clock tree. The tree and
  the repairs after it see no region, and placed cells keep their places.

The first change was judged over the same resized placement, the second
over the same repaired placement. Figures below are placement estimates at
the slow corner, with the clock figures from ``make top-clock-probe``.

================================== ============ ============
Placement, slow corner             free buffers joined
================================== ============ ============
setup WNS                          +8.1 ps      +7.9 ps
hold WNS                           +22.2 ps     +21.5 ps
slew misses                        85           66
buffers on nets over 100 um        154          116
cell area                          4,365.1 um2  4,287.3 um2
================================== ============ ============

================================== ============ ============
After the tree                     regions kept regions off
================================== ============ ============
setup WNS, slow                    -119.2 ps    +29.6 ps
hold WNS, slow / fast              +4.6 /       +12.3 /
                                   +7.4 ps      +10.0 ps
slew misses                        578          0
clock pin slew, typical            120.2 ps     38.1 ps
clock pins over 60 ps, typical     391          0
port register spread, slow         57.2 ps      12.8 ps
port registers over 47.2 ps        115          0
cells, area                        35,374,      32,210,
                                   4,482.0 um2  4,254.9 um2
================================== ============ ============

With the regions kept, the leaves of the port queues stood at the corners
of the X cluster's strip again (worst clock pin
``g_port[7].u_queue.second_data[5]``), and the repair after the tree added
3,164 cells.

2. Global route and routing
===========================

Global routing left 14 overflowing gcell edges. Its estimates read setup
-157.2 ps (83 endpoints), hold -7.7 ps slow and -19.4 ps fast, and 83 slew
misses, on paths from the port queues into the request crossbar registers
of banks 1 and 3::

    g_port[3].u_queue.head_data[75]/CLK   575.8 ps  (461 ps after the tree)
    g_stage[3].lk_req_q[19]/D             -157.2 ps slack

Those estimates put the clock 92 ps later than the tree's did (mean
arrival 521.7 ps against 429.7 ps at the slow corner), and the routed
layout did not bear them out: its mean arrival at sign-off is 423.0 ps.
Global-route figures for this tree are to be read with that in mind.

Eight detailed-routing passes ended with no marker, the final report's
extraction accepted the layout, and the GDS was merged from it.

3. Results
==========

Sign-off's slack, electrical and clocks checks were run on the final DEF
(``build/signoff/top_quick_top37``)::

    fail setup/func/SS: -0.007233 ns, u_reply_slot.valid_q[3]/QN to
         g_stage[1].lk_req_q[50]/D; 1 of 10405 endpoints miss
    fail slew/func/SS: 16 pins over; worst load_slew18391/A 0.2177 ns
    port_skew/func/SS/clk: 0.015192 ns (at most 0.04715); 0 of 1658 over
    slew/func/TT: 35.7 ps (at most 60); 0 of 4483 pins over

The clocks check failed only on its two pending rows (port skew and clock
slew), under which nothing fails now. The table sets top-37 beside top-35.

========================== ==================== ====================
Figure                     top-35               top-37
========================== ==================== ====================
setup after the tree       -113.6 ps            +29.6 ps
global route setup         -125.8 ps            -157.2 ps
global route hold, fast    -37.5 ps             -19.4 ps
overflowing gcell edges    23                   14
routed setup (flow)        -18.0 ps             -11.3 ps
routed hold, slow / fast   +0.4 / +2.3 ps       +5.1 / +4.0 ps
router markers             0                    0
sign-off setup, SS         -24.0 ps (4)         -7.2 ps (1)
sign-off hold              -0.3 ps FF (1)       +1.2 ps FF
slew misses, SS / TT / FF  620 / 184 / 104      16 / 4 / 1
worst slew, SS             996 ps               217.7 ps
clock slew, TT             85.9 ps (373 pins)   35.7 ps (0 pins)
port-register spread, SS   66.1 ps              15.2 ps
cells, area                34,484, 4,430 um2    32,210, 4,255 um2
========================== ==================== ====================

The one setup miss runs from a reply slot at the west edge (x = 8 um) to a
crossbar register of bank 1 in the channel east of the fill (x = 210 um),
launched at 451 ps and captured at 379 ps. The slew misses are the fill's
refill nets (``rf_va``, ``rf_ppn``, ``rf_ofs``) into the banks' refill pins,
behind BUFx2 to BUFx4 cells in the channels on either side of the fill at
y = 93 um. Both are left to the repair of the routed database, which does
not touch the clock tree.

4. Routing and IR drop
======================

Sign-off's routing and IR checks were run on the same DEF
(``build/signoff/top_layout_top37``, and ``build/signoff/top_ir_top37``
once the fill's own sign-off run had written its power)::

    routing: 6 of 7 items passed (the seventh is a pending row with
             nothing under it)
    fail drop/VDD: 3.922 % (at most 2), 27.5 mV at u_bank1 (271.107, 162.669)
    fail drop/VSS: 3.0306 % (at most 2), 21.2 mV at u_bank3 (271.107, 66.219)

The routing is clean. The IR check now counts each partition's power from
its own sign-off run (45.5 mW a bank and 19.9 mW for the fill, 216 mW in
all). top-34's build folder held no such run, so its 1.77 % most likely
counted the top's own cells alone. The own cells stay within 1.1 %. Each partition's current
enters the top grid at the middle of its M6 supply pins, on a line down the
partition's centre (x = 271.1 um for banks 1 and 3), and reaches it from
the bump points of the M9 straps at x = 266.9 and 288.5 um through a few
M9 and M8 segments that carry 5 to 10 mA each.

The bank figures rest on the abstract SRAM models, so they are estimates.
Of a bank's 45.5 mW, 43.4 mW is counted as macro power: the 14.0 mW that
the specification (section 9.7) gives for a bank's seven macros comes on
top of about 29.4 mW that the SRAM models' own power tables give. With the
specification's figures alone, a bank would draw about 16.1 mW and the fill
about 8.0 mW. Scaled linearly, the partitions' share of the drop at the
banks would fall to about 1.4 %, and the top's own cells add to it an
amount that was not measured. Which figure binds is for the specification
to settle. Otherwise the cure lies in the top grid or the bump points over
the partitions, which a new floorplan of the top would need. Neither was
tried.

5. What is open
===============

Setup (-7.2 ps) and the 21 slew misses wait for the repair of the routed
database. Hold passes by 1.2 ps at the fast corner, within the repair's
5 ps margin. IR drop misses by 1.9 % (VDD) and 1.0 % (VSS). Antenna, DRC
and LVS checks and gate-level simulation were not run on this layout. The
clock probe reads placement estimates, and its spread came within 2.4 ps
of sign-off's here.

6. Whole sign-off run of the repaired layout
============================================

The repaired top-37 (the route of ``949bbe3`` repaired by
``make repair-wooler_tlb`` at ``8791109``, final steps of ``2309d5a``)
was signed off whole at ``07cc656`` with ``signoff run
signoff/wooler_tlb.toml --record`` (eight jobs, 86 minutes, beside other
runs)::

    FAIL  drc          3 of 4 items passed, 5159 s
          fail rule/V4.S.1-2-3: 23 of 'Min. spacing between V4 : 33nm' at
          (134.53, 93.76) in wooler_tlb, (134.72, 95.44) in wooler_tlb, ...
          note: the deck ran on 161 of the die's 805 windows
    OPEN  ir           0 of 2 items passed
    PASS  slack, electrical, clocks, routing, lvs, bench, gatesim,
          coverage, mutants, equiv, rtl, levels, goals and the rest
    SIGNOFF FAIL wooler_tlb (not signed off): 27 passed; failed: drc; open: ir

Setup read +10.4 ps and hold +4.4 ps, with no pin over the transition
limit, the clock pins at 35.7 ps and no LVS fault. Gate-level simulation
passed every run of the bench of ``6a626ba``, and the mutants and coverage
checks passed.

Each of the 23 DRC markers is a pair of V4 cuts 24 nm apart on one of the
fill's M4 pins at its west, south and north edges. The fill sits at
(134.448, 23.760) um, and the top's router landed a V4 at the outer end
of the pin, inside the fill's outline, while the fill's own router had
dropped its V4 on the same pin 24 nm further in. The fill's abstract
shows the pin and not the via beneath it, so the top's router could not
keep the 33 nm spacing. The banks' pins show no such pair on the windows
drawn. An obstruction on V4 over the fill's pin vias in its abstract
would mend it without a change to the fill's layout. It was not tried in
this run.
