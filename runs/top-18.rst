==================================================
 top-18: the stage registers free on routed views
==================================================

Run top-18 repeated top-17 with the ``g_stage`` registers left to the
placer (``TOP_STAGE_REGIONS = 0``), to see whether the regions beside the
banks still cost the X cycle once the top routes. They do, at every stage,
so the committed settings leave the registers free.

1. Results
==========

The slow-corner figures of both runs are given below.

============================ ============ ============
Figure                       top-17       top-18
============================ ============ ============
stage registers              regions      free
setup after global place     -818.5 ps    -576.6 ps
setup after placement        -197.4 ps    -68.4 ps
setup after clock tree       -350.7 ps    -268.4 ps
setup at global route        -586.4 ps    -458.9 ps
hold at global route         -293.0 ps    -125.8 ps
fast corner at global route  -89.1 ps     -68.8 ps
global-route overflow        878          784
overflowing gcell edges      724          699
slew misses, global route    696          534
cells                        27,432       27,759
============================ ============ ============

2. Diagnosis
============

After placement the worst path is a scan path from ``u_bank1`` to
``scan_out[5]`` on the west edge. At global route it is again a port
queue's head register through the arbiter and the mux into a stage
register, now of bank 1, with 226 ps of skew against it. The head
register sees the clock at 709 ps, 434 ps after its clock gate, and the
stage register at 483 ps. The placer puts the registers
between the X stage and the banks, so part of the wire to a far bank
lies in the T cycle, which the regions took away.

Binding the registers beside their banks, as the partition interfaces
describe, therefore costs 128 ps of setup and 167 ps of hold at global
route on this floorplan. The regions stay available under
``TOP_STAGE_REGIONS = 1``.

3. What is open
===============

Setup misses by 459 ps and hold by 126 ps at global route, so the top
was not routed. Both follow from the X stage's spread across the fill and
from the skew of the port queues' gated clock trees.
