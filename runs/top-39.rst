==============================================================
top-39: partition abstracts that show the cuts at their edges
==============================================================

top-39 is top-38 laid out again on new partition abstracts. The
partitions' layouts are those of top-38 and only their abstracts were
written again. It ran from the floorplan to the repaired route and the
merged GDS on six threads, in a build folder of its own, on the same
netlist, timing views and bump points as top-38.

1. Cause
========

Sign-off of top-37 broke the V4 cut spacing (33 nm, Euclidean) 23 times
on the 161 windows that the rule deck draws. Each marker is a pair of V4
cuts 24 nm apart on a pin of the fill, one cut the top's and one the
fill's own. One pair in the routed data shows how it arises. In the fill's
DEF the output ``reply_data[568]`` is an M5 pin at the south edge, from
y = 0 to 0.084 um, which the fill's router reaches on M4 with a V4 at
(23.676, 0.060) um::

    - reply_data[568] ( PIN reply_data[568] ) ( output1160 Y )
      + ROUTED M4 ( 22509 60 ) ( 23676 * )
      NEW M4 ( 23676 60 ) VIA45
      NEW M5 ( 23676 60 ) ( * 12 )

The fill sits at (134.448, 23.760) um, so that cut lies at y = 23.808 to
23.832 um in the top. In top-38's final DEF, as at the same place in
top-37's markers, the top's router brought its M4 wire in at
y = 23.772 um and dropped a V4 onto the same pin at its outer end, from
23.760 to 23.784 um::

    - _05330_ ( u_fill reply_data[568] ) ( _26223_ A1 )
      + ROUTED M4 ( 158124 23772 ) ( 159633 * )
      NEW M4 ( 158124 23772 ) VIA45

The abstract writer leaves out every via. The fill's abstract showed the
pin and the M4 wire next to it, but not the cut between them, so the top's
router could not keep the spacing. The sign-off deck checks a fifth of
the die, so the whole die was counted by a script of the project's own,
``scripts/cut_spacing.py``. It takes the top's cuts within 1.5 um of each
partition instance and those of the partition within 1.5 um of its
outline, and counts pairs under the deck's spacing on V2 to V5. On
top-38's merged GDS it found 22 V4 pairs, all at the fill (9 at its
south edge, 7 at the north, 3 at the west and 3 at the east), and none
at the four banks or on another cut layer. It exits 1 on that GDS.

2. Change
=========

The view step (``flow/scripts/views.tcl``) now adds the partition's own
cuts to the abstract. Every cut of a routed via that lies outside the
closed area (the die less its 1 um margin) is written as an obstruction
on its cut layer. The router then keeps the cut spacing to it, as to any
other shape of no net. The additions are listed in the table below.

============ ======= ======= ======= =======
Partition    V2      V3      V4      V5
============ ======= ======= ======= =======
tlb_bank     228     308     268     110
tlb_fill     559     1,241   1,255   906
============ ======= ======= ======= =======

The abstracts differ from top-38's in these obstruction lines alone, and
the timing views of all three corners are the same byte for byte. The
partitions' databases, DEF and GDS were copied and not laid out again.
The pin of the example above is now reached from M6 by a V5 at the fill's
edge, with no V4 on it.

3. Results
==========

The layout figures are compared in the next table. Global routing saw
the same layout as in top-38, and the figures part from detailed routing
on.

============================== ==================== ====================
Figure                         top-38               top-39
============================== ==================== ====================
global route setup, slow       -65.1 ps             -65.1 ps
overflowing gcell edges        26                   26
routed setup (flow)            +31.5 ps             +28.7 ps
routed hold, slow / fast       +8.9 / +4.3 ps       +9.2 / +4.0 ps
repaired setup (flow)          +20.8 ps             +20.4 ps
final setup / hold (flow)      +20.8 / +5.4 ps      +20.4 / +4.4 ps
router markers, repaired       0                    0
signal wire                    686,828 um           687,708 um
vias                           412,784              412,083
cells, area                    31,494, 4,189.4 um2  31,491, 4,189.5 um2
V4 pairs under 33 nm, die      22                   0
cut pairs under spacing, V2-V5 22                   0
============================== ==================== ====================

Sign-off's slack, electrical, clocks, routing and IR checks were run on
the final DEF (``build/signoff/top39_quick``), and all five passed::

    pass setup/func/SS: 0.031919 ns, g_port[3].u_queue.head_data[73]/QN
         to g_stage[1].lk_req_q[28]/D
    pass hold/func/FF: 0.004549 ns, wlk_pte_data[17] to
         u_walker_link.u_pte_buffer.spare_data[17]/D
    pass slew/func/TT: 36.231 ps (at most 60), 0 of 4483 pins over
    pass drop/VDD: 1.3787 % (at most 2), 9.65 mV at u_bank3
    pass drop/VSS: 1.4324 % (at most 2), 10 mV at u_bank1
    pass opens: 0 of 34280 signal nets open

The sign-off figures of both layouts are compared below.

============================== ==================== ====================
Sign-off figure                top-38               top-39
============================== ==================== ====================
setup, SS                      +33.1 ps             +31.9 ps
hold, FF                       +2.4 ps              +4.5 ps
clock slew, TT                 36.4 ps              36.2 ps
port-register spread, SS       19.9 ps              18.1 ps
static drop, VDD / VSS         1.38 / 1.43 %        1.38 / 1.43 %
============================== ==================== ====================

The DRC check (``build/signoff/top39_drc``, six jobs, 83 minutes) drew
the same 161 windows as the runs of top-37 and top-38. It found no
V4.S.1-2-3 marker, and every other marker lies in a rule that stock
blocks break too::

    pass gds/wires: 0 wires, vias or pins of the database are missing
    pass gds/cells: 0 cells differ between the GDS and the database
    pass deck: ran 258 rules
    fail pending/*: nothing fails under the pending row wooler_tlb:drc:
         remove the row
    note: 229732 markers lie in 16 rules that stock blocks break too

The check fails only on the pending row, which lists the V4 fault and is
now out of date. The V4 spacing faults of the three layouts are counted
in the table below.

=============================== ========= ========= =========
V4 cut spacing                  top-37    top-38    top-39
=============================== ========= ========= =========
deck markers, 161 windows       23        18        0
pairs under 33 nm, whole die    no GDS    22        0
=============================== ========= ========= =========

4. What is open
===============

The pending row ``wooler_tlb:drc`` must be removed, since nothing fails
under it. LVS, antennas, power, gate-level simulation and the other
checks of a whole run were not run on top-39. The repair step ran with
the repair script as it stood at ``60a379a``, before the router's repair
options moved into the tool settings.

The main build's views are stale after this change. Only the view step
of each partition runs again there, and the top must then be laid out
again before its next whole sign-off run.

Only the cuts of signal wires are added. Cuts of the supply nets in the
margin are left out, and the count found no pair with one of them.
``scripts/cut_spacing.py`` is run by hand and is not yet part of the
project's own sign-off scripts.

Partial sign-off of the rest
============================

top-39 was laid out again in the main build folder from the committed flow
(``ca179ac``), which gave the same DEF as its own build folder, and the
checks that the layout touches and that the quick checks left out were run
on it (``signoff run signoff/wooler_tlb.toml --only
lock,design,size,placement,structure,grid,equiv,crossings,parasitics,corners,macros,power,lvs,gatesim,levels,sdc,constrained,exceptions,goals``,
twelve jobs, folder ``build/signoff/top39_rest``). All passed but goals,
whose two bench figures this run did not measure, since bench was left
out::

    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       2 of 2 items passed
    ERROR goals        0 of 2 items passed (no bench figure in this run)

The bench, coverage, mutants and RTL checks read the RTL alone, which is
that of top-38's whole run. top-39 has had no whole run.
