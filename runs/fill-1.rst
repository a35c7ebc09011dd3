========================================
fill-1: fill routed with the bank's flow
========================================

The fill was taken from its repaired placement to routed GDS and views at
commit 1b69622, with the bank's settings (a tree skew limit of 70 ps with
60 ps on purpose, hold margin 10 ps). The detailed route leaves 0 markers,
hold is met at both corners and the equivalence check passes. Setup at the
slow corner is not met, and global routing ended with overflow, which the
stage did not yet judge::

    Total          1391385        873495           62.78%             4 /  7 / 4625

The router named the tightest area (58.1, 61.6) to (60.4, 63.8) um at 115%
of what detailed routing can fill, with 26.8% of the die above 100%.

The global-route stage now fails on any congested gcell left after its last
incremental route (3759 in this run's report, 0 in the bank's).

Where the time goes
===================

Synthesis left 2 ps at the slow corner on the estimated layout. Once the
tree stands, the port budgets count from the registers' mean arrival, and a
register on a port path loses what its clock differs from that mean plus the
5% derate on the unshared part of both clock paths (about 25 ps at 300 ps of
latency). Most misses are outputs from registers behind the per-entry clock
gates, which sit late in the tree::

    u_queue.g_reply[4].reply_q[37]$_DFF_P_ -> reply_data[421]
    312.1  u_queue.g_reply[4].reply_q[37]$_DFF_P_/CLK (launch, slow)

A tree skew limit of 30 ps without skew on purpose (fill-cts-2) made it
worse, so the looser tree was kept.

============================ ============ ============ ============
Figure                        fill-cts-1   fill-cts-2   fill-1
============================ ============ ============ ============
stage                         cts          cts          final
setup WNS, slow (ps)          -26.5        -31.9        -47.2
setup TNS, slow (ps)          -1988.4      -9721.4      -9641.1
failing endpoints, slow       423          711          743
hold WNS, fast (ps)           2.0          1.1          4.7
cell area (um2)               6579.3       6612.1       6863.3
============================ ============ ============ ============

Still open: the port paths of the fill need either a tree that clocks the
port registers at the mean (the per-entry gates placed later in the tree)
or a netlist with more margin at its ports. No whole sign-off of the fill
was run in this round.
