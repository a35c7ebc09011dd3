=================================================================
top-40 to top-42: the 1.6:1 top and the nets that cross the spine
=================================================================

top-40 is the first top at 1.6:1 (365.094 x 229.230 um), with the west
and east strips two pitches of the top's grid wider than top-39's. Each
run went from the floorplan to the repaired route on eight threads. The
databases of these runs were lost with the machine that made them, so this
record keeps the figures that were read from their reports at the time,
and top-43 is the layout that the committed flow makes now.

1. Long nets under the A1 limit (top-40)
========================================

The A1 stepping may only size cells and add a few, so the A0 top was
judged by sign-off's parasitics, slack and electrical checks under the
A1 constraints (100 ps of data transition). top-40 left 15 pins over
100 ps. All of them were on nets between partitions that cross the
spine: the fill's refill outputs (``rf_*``), which leave its east edge
and reach the western banks, and the top's own BUFx24 drivers of the
crossbar words. Their routes ran 125 to 227 um on M6 and M7, between
bank pins that lie 80 to 120 um apart, because they wove between the
fill's M6 bands. The fill's refill outputs were sized for 8 fF, and
``rf_ofs[4]`` reached 220.7 ps.

2. Refill drive and repair aims (top-41)
========================================

The fill's refill outputs now drive 30 fF in its constraints, the top's
placement repair aims at 90 ps and its routed repair at 95 ps. The fill
kept a third of its height free on M6, as the banks do. The repaired
top-41 still left seven pins over 150 ps, so it failed A0 as well. The
weaving routes were unchanged: the 984 signals that cross the spine met
942 tracks in the fill's bands, and the rest went up to M7 and back
down wherever a band was free, up to 216 um for 80 um across.

3. Half of the fill's height on M6 (top-42)
===========================================

The fill's bands were widened to half of each slice of its height,
88.4 um of 180.9 (1,382 tracks). The fill was laid out again, and its
quick sign-off check passed with setup +1.0 ps and hold +7.8 ps. On it,
the repaired top-42 had no pin over 150 ps, and its final report read
setup +24.3 ps and hold +6.0 ps at the slow and fast corners.

The figures of the three runs are given below.

========================== ========== ========== ==========
Figure                     top-40     top-41     top-42
========================== ========== ========== ==========
fill M6 reserve (um)       60.1       60.1       88.4
refill output load (fF)    8          30         30
routed repair aim (ps)     145        95         95
pins over 150 ps (A0)      n/a        7          0
pins over 100 ps (A1)      15         not run    not run
setup, final report (ps)   n/a        n/a        +24.3
hold, final report (ps)    n/a        n/a        +6.0
========================== ========== ========== ==========

Sign-off of top-42 under the A1 constraints was started and did not
finish before the machine was replaced. It is repeated on top-43.
