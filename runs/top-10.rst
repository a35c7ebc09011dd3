=====================================
top-10: first routed top and its GDS
=====================================

Run top-10 placed the response crossbar in the edge strips around each
channel's mouth (24 um to either side of the channel), which takes its
cells out of the channels and puts them beside the fill's reply pins. The
channels keep the request cluster and the vertical runs. It routed against
the partitions' placement abstracts with the timing of their routed views
(slow, fast), on the netlist synthesized before the fill's reply_valid was
registered in the top. Stages: ``make top-grt``, then the stock route,
fill, final and GDS steps, ``route_check.tcl`` and ``final_report.tcl``.

1. Results
==========

The figures of each stage are given below (slow corner unless named).

================= ========= ========== ======== ======== ===============
Stage             WNS (ps)  TNS (ps)   Hold     Overflow Other
================= ========= ========== ======== ======== ===============
placed            -51.6     -727.6              4,286
clock tree        -126.0    -13,025.6  +14.3             latency 144-460
global route      -318.9    -45,175.3  -76.8    1,439    353 slew
routed, extracted -150.0    -23,286.8  +1.0              0 markers
fast, extracted   +146.9    0          +1.7
================= ========= ========== ======== ======== ===============

Every failing setup end lies on one loop: the fill's ``reply_valid`` through
the reply slot, the arbiters and the 8:1 request mux into ``lk_req`` of a
bank or ``lk_ctx`` of the fill (385 ends). The next worst path meets by
570 ps. The RTL now registers ``reply_valid`` in the top (commit
``8f230cc``), which this netlist predates. Hold at global route missed on
the fill's ``wq_data`` into the walker link and its ``reply_data`` into the
response registers, but met once extracted. 161 nets miss the 150 ps slew
limit, because the repairs after global route were skipped: they rerouted
incrementally and left 8,610 overflowing gcell edges where the full route
left 1,144.

The tree gives the partitions' clock pins the clock about 130 ps after the
source, so that their registers (225 ps of insertion in a bank, 304 ps in
the fill, from the views) line up with the top's own, which the tree
reaches at 144 to 460 ps; the largest slew at a register is 73 ps.

Detailed routing ended with no marker after 30 iterations (11 minutes on
4 threads). The GDS holds the four banks and the fill from their own GDS.
Cells: 22,128 (2,931 um2), 70.9% of the core with the partitions.

2. What is left
===============

The placement abstracts leave each partition's outer 1 um open on M1 to
M5, and the top ran 27.6 mm of its M2 to M5 wire there (4.4, 10.5, 4.8
and 7.9 mm), where the routed partitions have shapes of their own. The
merged GDS is therefore not clean at the partition edges. The routed views
close that margin but grow its shapes over 15 pins, which the detailed router then finds no access to. Abstracts
written from the routed partitions with ``-bloat_factor 0`` show the exact
shapes: on top-10's placement every pin then has access points and global
route leaves one gcell edge short of tracks.

Static IR of the top grid from the bumps, with the partitions at their
placed power: VDD 1.23% and VSS 2.57% placed, VDD 1.42% and VSS 2.84%
routed, against the top's 2%. Both rails drop most at the top's own cells
in the east channel around (208, 125) um, where one pair of M7 straps at
10.8 um serves the channel, and VSS twice as much as VDD; 1,975 VSS pins
are over 2%, all but 120 of them in that channel. Sign-off was not run on
this database.
