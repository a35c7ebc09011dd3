===================================================
top-38: a denser M8 and M9 mesh for the banks' IR
===================================================

top-38 is top-37 with a new top grid. It ran from the floorplan to the
repaired route and the merged GDS on six threads, in a build folder of its
own, on the same netlist, partition views and bump points as top-37.

1. Cause
========

Sign-off takes a partition's current at the middle of each of its M6
supply pins, on a line down the partition's centre (x = 271.107 um for
banks 1 and 3, 72.117 um for banks 0 and 2). A bank draws 45.5 mW, about
4 mA on each of its 16 VDD pins. In top-37 that current found a single
path to the bumps::

    M6 pin, 271.107 to 271.970 um            4.2 mA
    M7 strap at 271.970 um to the M8 strap   3.2 mA
    M8 strap at y = 158.9 um, 271.7 to 267.5 5.0 mA
    M9 strap at x = 266.880 um, down to the bump point at y = 154 um
                                             10.0 mA

M8 and M9 straps stood 21.6 um apart for each net, so a bank's current
gathered into a few M8 and M9 segments. At 0.401 ohm per square a 1.6 um
strap has 0.25 ohm per um, and those segments alone gave about 16 mV of
the 27.5 mV. The nearest VDD M7 strap stood 0.86 um from the line, and
the M6 pin and the M6 to M7 via added most of the rest.

2. Change
=========

The grid changes in three points:

* M8 and M9 straps stand 5.4 um apart instead of 21.6 um, at the same
  width (1.6 um) and offset. Both layers carry only power at the top, so
  no signal track is lost.
* Over each partition one VSS and one VDD M7 strap straddle the middle
  of its M6 pins, 0.336 um to either side of it (offset 1.473 um in a
  bank, 4.470 um in the fill). The M7 straps keep their width and
  pitch, and their length grows by 2.8 % (25,802 to 26,516 um).
* Bump columns stay 21.6 um apart for each net, counted from the net's
  first M9 strap, so the 90 bumps of each net and their 270 source points
  are the same as in top-37 and signoff/wooler_tlb.toml is unchanged.

3. Trials
=========

Each grid was judged over top-37's routed database before the layout ran.
The grid was removed and built again by the trial script, the bump points
were written from it, and the IR script that sign-off had written for
top-37 (``top_ir_top37/ir``) was run again on that database with the
same cell powers. With top-37's own grid it gave 3.92 % and 3.03 %, as
sign-off did. The table lists the trials, with pitches in um and the M7
pair either as it was in top-37 or straddling the middle of the pins.

============================ ============ ============ ======== ======== ========
Trial                        M8 pitch,    M9 pitch,    M7 pair  VDD      VSS
                             width        width
============================ ============ ============ ======== ======== ========
top-37                       21.6, 1.6 um 21.6, 1.6 um as was   3.92 %   3.03 %
M7 pair alone                21.6, 1.6 um 21.6, 1.6 um middle   3.75 %   3.06 %
mesh at 10.8 um              10.8, 1.6 um 10.8, 1.6 um as was   2.15 %   1.94 %
wider mesh at 10.8 um        10.8, 2.0 um 10.8, 2.0 um as was   1.76 %   1.74 %
wide M9 at 10.8 um           10.8, 2.0 um 10.8, 4.0 um as was   1.54 %   1.55 %
mesh at 5.4 um               5.4, 1.6 um  5.4, 1.6 um  as was   1.58 %   1.33 %
mesh at 5.4 um, M7 pair      5.4, 1.6 um  5.4, 1.6 um  middle   1.38 %   1.43 %
wide M9, M7 pair             5.4, 1.6 um  10.8, 4.0 um middle   1.18 %   1.37 %
============================ ============ ============ ======== ======== ========

The mesh at 5.4 um with the M7 pair was kept. The last trial was
slightly better, but it needs M9 straps of a width that no earlier layout
had, and its VSS gain was 0.06 % only. The M7 straps alone help VDD and
cost VSS a little, since top-37's VSS strap already covered the line.

The flow's own probe (``make top-ir``) was not run. It reads power
figures that only the partitions' probes write, and it sets its own M8
and M9 resistances and a 0.63 V supply, so its figure could not be tied
to sign-off.

4. Results
==========

Sign-off's slack, electrical, clocks, routing and IR checks were run on
the final DEF (``build/signoff/top38_quick``)::

    pass drop/VDD: 1.3787 % (at most 2), 9.65 mV at u_bank3 (271.107, 65.835)
    pass drop/VSS: 1.4324 % (at most 2), 10 mV at u_bank1 (271.107, 162.285)
    pass setup/func/SS: 0.033118 ns, g_port[3].u_queue.head_data[73]/QN
         to g_stage[1].lk_req_q[28]/D
    pass hold/func/FF: 0.002413 ns, cli3_req_data[42] to
         g_port[3].u_register.out_data[42]/D
    routing: 6 of 6 items passed

The IR check failed on a single item: nothing failed any more under the
pending row ``wooler_tlb:ir``, which has since been removed. The table below sets the
drop of top-38 beside that of top-37.

==================== ========================== ==========================
Rail                 top-37                     top-38
==================== ========================== ==========================
VDD                  3.92 %, 27.5 mV at u_bank1 1.38 %, 9.65 mV at u_bank3
VSS                  3.03 %, 21.2 mV at u_bank3 1.43 %, 10.0 mV at u_bank1
==================== ========================== ==========================

The layout figures are listed in the next table. The top-37 column gives
its route before the repair, as in its record. Sign-off figures of top-38
are those of the repaired final layout.

============================== ==================== ====================
Figure                         top-37               top-38
============================== ==================== ====================
global route setup, slow       -157.2 ps            -65.1 ps
global route hold, fast        -19.4 ps             -18.0 ps
overflowing gcell edges        14                   26
M7 capacity at global route    1,452,907            1,439,349
routed setup (flow)            -11.3 ps             +31.5 ps
routed hold, slow / fast       +5.1 / +4.0 ps       +8.9 / +4.3 ps
repaired setup (flow)          +5.6 ps              +20.8 ps
router markers                 0                    0
sign-off setup, SS             -7.2 ps (route)      +33.1 ps
sign-off hold                  +1.2 ps FF (route)   +2.4 ps FF
slew misses, SS                16 (route)           0
clock slew, TT                 35.7 ps              36.4 ps
port-register spread, SS       15.2 ps              19.9 ps
signal wire, M7                81,247 um            81,466 um
signal wire, all layers        701,692 um           686,829 um
cells, area                    32,210, 4,255 um2    31,494, 4,189 um2
============================== ==================== ====================

The global router's final table counts 29 overflowing tracks: 10 on M2,
14 on M4, 3 on M7 and one each on M5 and M6 (top-37: 14, none on M7). The
tightest area lies at the east edge of the fill (197.2, 111.7 um). The
router counts 0.9 % less M7 capacity than in top-37, for a cause that was
not traced, and M7 demand is 11.7 % of it. Detailed routing ended with no
marker.

5. What is open
===============

Hold at the fast corner passes by
2.4 ps on a port register's input. Antenna and LVS checks, power and
gate-level simulation were not run on this layout.

The denser mesh puts a V7 and a V8 via array at every crossing of straps
of one net. Sign-off's DRC check was started on the final GDS
(``build/signoff/top38_drc``) and stopped after 20 of its 161 windows,
since it ran at about one window a minute on a loaded machine, so it gave
no verdict. In those windows every marker on M7 to M9 and their vias
(21,581) lies in V7.M8.AUX.2, a rule that stock blocks break too. Markers
outside the stock rules were seen on layers that this change does not
touch (GCUT.AUX.1, M4.W.5, M5.W.5 and a few on M2 and V1), at cells in the
channels and strips. The bank figures rest on the abstract SRAM models, so
the drop is an estimate, as in top-37. The route was repaired by the
repair script as it stood at top-37's commit, before its later changes.

6. Whole sign-off run
=====================

top-38 was laid out again in the main build folder from the committed flow
(``e699d39``), which gave the same DEF as its own build folder, and was
signed off whole with ``signoff run signoff/wooler_tlb.toml --record``
(seven jobs, 88 minutes, beside other runs; folder
``build/signoff/wooler_tlb_top38``)::

    FAIL  drc          3 of 4 items passed, 5238 s
          fail rule/V4.S.1-2-3: 18 of 'Min. spacing between V4 : 33nm' at
          (134.72, 95.44) in wooler_tlb, (189.85, 204.47) in wooler_tlb, ...
          note: the deck ran on 161 of the die's 805 windows
          note: 229464 markers lie in 16 rules that stock blocks break too
    SIGNOFF FAIL wooler_tlb (not signed off): 28 passed; failed: drc

Every other check passed: setup +33.1 ps, hold +2.4 ps, no pin over the
transition limit, clock pins at 36.4 ps, port-register skew 19.9 ps,
static drop 1.43 %, no router marker, LVS, gate-level simulation of every
bench run, coverage (99.5 % of lines, 98.8 % of branches), mutants (29 of
30, and 85 % of the control mutants) and the levels check on the
partitions' runs of ``6a626ba``. The whole run found no marker outside the
stock rules but the 18 V4 pairs, all at the fill's pins, which section 6 of
the top-37 record explains. The partial run's GCUT, M4.W.5 and M5.W.5
markers did not appear among the judged rules.

The partitions' abstracts carry their own pin vias as cut obstructions
from ``ca179ac``, which gives a new layout of the top (top-39).
