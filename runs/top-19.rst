=====================================================
 top-19: the edge strips kept for the walker and AHB
=====================================================

In top-18 the swelling cells pushed the port queues, the X stage and the
stage registers into the west and east edge strips, up to 100 um from the
channels and from the banks' lookup pins. Run top-19 keeps the edge
strips free for the walker link and the AHB-Lite slave. Soft placement
blockages cover them except 45 um to either side of the middle, where
those pins lie. Hard blockages were tried first and stopped detailed
placement, because the strips' fixed tap and end cells lie under them.

1. Results
==========

The slow-corner figures are given below beside top-18.

============================ ============ ============
Figure                       top-18       top-19
============================ ============ ============
setup after global place     -576.6 ps    -794.9 ps
setup after placement        -68.4 ps     -56.5 ps
setup after clock tree       -268.4 ps    -204.6 ps
setup at global route        -458.9 ps    -402.4 ps
setup TNS at global route    -120,316 ps  -81,335 ps
hold at global route         -125.8 ps    -125.9 ps
fast corner at global route  -68.8 ps     -16.7 ps
global-route overflow        784          1,279
overflowing gcell edges      699          1,083
slew misses, global route    534          837
============================ ============ ============

2. Diagnosis
============

The strips away from the middle kept few of the queues and stage
registers, and the queues gathered in the open window beside the walker
pins, at the west end of the strip between the banks. Setup gained 56 ps at global route and a
third of its TNS. The worst path is still the X stage, from
``u_reply_slot.valid_q[3]`` into ``g_stage[3].lk_req_q[19]``.

Of the 837 slew misses at global route, 469 are clock pins over the
80 ps limit, although the tree met it at every register (largest 74.0
ps): the gated trees' nets are lengthened by the router, the worst to
318 ps at ``clkbuf_2_2_0__05137_``. The reserved bits of
``wlk_req_data`` (49 to 63), which are driven low, reach their pins at
2.2 ns, from tie cells far from the west edge.

3. What is open
===============

The top was not routed: setup misses by 402 ps and hold by 126 ps at
global route. Repair after global route is skipped (top-16), so the
clock-pin and port slews stand as listed. Sign-off was not run.
