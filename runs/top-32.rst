=====================================================
top-32 and top-33: the X cluster off the west channel
=====================================================

1. top-32
=========

top-32 (``58dc3d1``, RTL of ``a584c20`` with each port's own copy of the
reply take) placed with +31.3 ps and left -95.1 ps of setup and +12.4 ps of
hold after the clock tree, whose skew fell to 92.3 ps (from 271.1 ps in
top-29). Global routing left 6,439 overflowing gcell edges, 3,647 of them
vertical ones in the west channel, where the X cluster's region reached
30 um up and down from the channel between banks 0 and 2: setup -384.9 ps,
hold -66.8 ps. Detailed routing began with 47,215 markers and stood at
27,356 after three passes, when it was stopped.

The repairs after global routing, tried over top-32's route, had not ended
their slew repair after fifteen minutes.

2. top-33
=========

top-33 bound the X cluster to the channel between banks 0 and 2, from the
core's west edge to the spine, and to the west strip 45 um up and down
from that channel, so that nothing of it stands in the west channel
(``8eb0f40``).

========================= ============ ============ ============ ============
Figure                    placed       clock tree   global route routed (8
                                                                 passes)
========================= ============ ============ ============ ============
setup WNS, slow           +13.2 ps     -12.8 ps     -125.4 ps    -56.7 ps
setup TNS, slow                        -12.8 ps     -3.2 ns      -0.19 ns
hold WNS, slow / fast                  +6.0 /       -49.0 /      -8.6 /
                                       +5.4 ps      -25.0 ps     -0.9 ps
slew misses                            1,538        1,816        1,264
overflowing gcell edges                             241
router markers                                                   29
========================= ============ ============ ============ ============

Detailed routing went from 5,454 markers to 29 in eight passes of about a
minute each, so the route now gets thirty passes (``eaf750d``). The
repairs after global routing, tried over top-33's route, ended in
about eight minutes but left setup at -620.2 ps, hold at -274.5 ps and
17,723 overflowing edges, so they stay off.

The 29 markers include shorts, so the final report's extraction refused
the layout (``RCX-0577``, 23 faults) and no GDS was written from this run.
