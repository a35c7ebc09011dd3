================================================
 top-14: wider response regions, registers free
================================================

Run top-14 repeated top-13 with the ``g_stage`` registers left free
(``TOP_STAGE_REGIONS = 0``) and the response regions reaching 36 um to
either side of each channel's mouth instead of 24 um
(``TOP_PORT_REACH``). The congestion probe of top-13's placement had put
43% of the overflow in the north strip on M2, M4 and M6, most of it on
nets between cells of the response regions, whose 60 by 15 um boxes each
held two ports' 600 cells. Run top-15 then bound the registers again with
the wider response regions.

1. Results
==========

The slow-corner figures of the three runs are given below.

============================ ============ ============ ============
Figure                       top-13       top-14       top-15
============================ ============ ============ ============
stage registers              regions      free         regions
response reach               24 um        36 um        36 um
setup after global place     -775.0 ps    -269.1 ps    -828.3 ps
setup after placement        -62.3 ps     -49.1 ps     -96.5 ps
setup after clock tree       -161.6 ps    -212.4 ps    -251.3 ps
setup at global route        -575.3 ps    -658.0 ps    -587.3 ps
hold at global route         -69.3 ps     -207.8 ps    -87.4 ps
global-route overflow        13,421       7,947        8,367
overflowing gcell edges      6,033        6,779        5,768
slew misses, global route    665          852          829
============================ ============ ============ ============

2. Diagnosis
============

With the stage registers bound in both, the wider response regions took
5,054 tracks of overflow off the global route (top-13 against top-15).
No run came within reach of detailed routing, so none was routed. In top-14 the worst path at global route is the pop loop of
the port queues, from a head register of port 4 into the spare-entry clock
gate of port 6, and 573 ps of it is clock skew::

   408.2 ^ g_port[4].u_queue.u_head_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   345.8  814.4 ^ clkbuf_leaf_4__05130_/Y (BUFx3_ASAP7_75t_R)
   276.1 1700.4 ^ g_port[6].u_queue.u_spare_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
        -658.0   slack (VIOLATED)

A leaf of the gated head-register tree and the enable wire each lose about
300 ps to detours at global route. Both are symptoms of the overflow in
the channels and strips, where the top's 3,300 um2 of cells fill a
quarter of the 23,600 um2 left between the partitions. The port queues
(1,364 cells, 496 um2) and the X stage behind the stage registers (4,307
cells, 468 um2) spread over the west and east strips between the banks,
74 um apart across the fill, so the grant and pop loop and every request
word cross the fill in one cycle.

In top-15 the worst path at global route is again a head register
through the arbiter and the mux into a stage register, now of bank 1
(-587.3 ps). After placement the pop loop from ``u_reply_slot.valid_q``
into the port queues missed by 96.5 ps. Binding the registers costs the X
cycle the wire to the far bank in every run, while the free registers
leave the detours at global route on the loop itself.

3. What is open
===============

The X stage and the port queues need one compact place that every bank's
register group can reach in a cycle, which the strips beside the fill do
not give at 1,300 um2 of cells. Static IR of the placed top, with the
channel M7 straps at 5.4 um, is VDD 1.06% and VSS 1.28% (top-10 placed:
1.23% and 2.57%). Sign-off's IR from the new bump sources was not run,
because no routed layout exists.
