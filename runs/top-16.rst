==================================================
 top-16: cells that swell, and the fill's margins
==================================================

The global route's own count showed where top-15 stood: over its
placement the congestion probe ended with 14,623 tracks of overflow, on M2
to M4 in the response regions and at the crossings of the channels with
the strips between the banks. Run top-16 repeated top-15 with two changes
that the fill had proved. Global placement swells cells until the routes
reach three quarters of capacity (``-routability_target_rc_metric 0.75``),
and the global-route margins of M3 to M5 are 0.15 in place of 0.25, the
fill's values, while M2 keeps 0.25.

1. Results
==========

The slow-corner figures are given below beside top-15.

============================ ============ ============
Figure                       top-15       top-16
============================ ============ ============
probe overflow (tracks)      14,623       75
setup after global place     -828.3 ps    -1,035.0 ps
setup after placement        -96.5 ps     -231.6 ps
setup after clock tree       -251.3 ps    -343.6 ps
setup at global route        -587.3 ps    -679.8 ps
hold at global route         -87.4 ps     -173.1 ps
fast corner, setup and hold  n/a          -108.5, -134.4 ps
global-route overflow        8,367        215
overflowing gcell edges      5,768        192
slew misses, global route    829          639
============================ ============ ============

2. Diagnosis
============

The route now fits: 192 gcell edges overflow by 215 tracks, under the
limit that detailed routing cleared in top-10. Timing got worse. The
swelling pushed the port queues out of the strips between the banks into
the west and east edge strips, up to 100 um from the X stage, so the
grant and pop loop and the path into the stage registers lengthened
(worst after placement: ``u_reply_slot.valid_q[1]`` into
``g_stage[0].lk_req_q[16]``, -231.6 ps). Setup read 336 ps worse at
global route than after the tree, although little was detoured, which
points at the layers that the router gave the long nets.

A second run of the same placement with the repairs after global route
(``SKIP_INCREMENTAL_REPAIR = 0``) was stopped after 9 minutes 39 seconds
in ``repair_design``, which had written nothing since its start. The
repairs stay skipped.

3. Placements tried and dropped
===============================

Other settings were placed on the way and dropped, each for the figure
given below. The X stage and the client pins were tried on top-15's
settings, the rest on top-16's. The router already weighs the resistance
of the layers, and the heavier weights moved no cell.

=============================== ========================================================
Setting                         Result
=============================== ========================================================
X stage in the east strip       placed -732.0 ps, the fill's west slot_take pins too far
client pins by response region  probe overflow 18,315 tracks against 18,113
resistance-aware layers         figures of top-16 unchanged
heavier timing-driven weights   figures of top-16 unchanged
port queues in both strips      placed -1,441.4 ps, overflow 120,409 tracks
=============================== ========================================================
