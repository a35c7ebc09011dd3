=====================================================
top-3 to top-9: response crossbar, margins and strips
=====================================================

These runs kept the request crossbar as one cluster (see top-2) and moved
the rest, one change a run, on the placement and routing settings of
``flow/wooler_tlb/config.mk``. Each was measured by ``make
top-congestion`` on the repaired placement.

1. Runs
=======

The table gives the change of each run against the one before.

====== =============================================== ======== =========
Run    Change                                          WNS (ps) Overflow
====== =============================================== ======== =========
top-1  none (first top route)                          +35.1    81,941
top-3  response crossbar in each port's strip slot     -44.8    138,000
top-4  response crossbar in the channel half on the    -481.9   141,141
       port's side of the spine
top-5  response crossbar at the outer end of that      -7.6     74,040
       channel, up to the core edge
top-6  global route margin 0.10 on M6 and M7, 0.25     -7.6     36,999
       below
top-7  top's own M7 straps at 10.8 um in the channels  -43.5    40,514
top-8  partitions' routed views (timing and shapes)    -80.8    51,866
top-9  north and south strips of 16 um, die 340 x 212  -98.7    33,217
====== =============================================== ======== =========

2. Causes and fixes
===================

In a strip slot (top-3) every port's select gathers the four banks'
stage-A words, so each 10 um strip carried all four words along its whole
length and overflowed. In the channel halves (top-4) the request cluster
was pushed out of the west channel and its loop stretched. At the
channel's outer end (top-5) the select sits where its bank's stage-A pins
and the fill's reply pins for its ports meet, and only the far pair of
banks crosses the spine, once for all four ports of that side.

The platform keeps a quarter of every layer's tracks in hand for pin
access. M6 and M7 carry no cell pins at the top, only through routes over
the partitions and along the channels, so top-6 keeps a tenth there. This
halved the overflow; detailed routing has to confirm it.

With the routed views (top-8) the fill's middle M6 band is closed between
92.2 and 105.5 um, as the fill uses it, and the overflow rose to 51,866,
most of it in the north strip above the fill (M2 and M4), where the fill's
reply pins leave its north edge, and in the M6 bands over the fill.
Widening the north and south strips from 10 to 16 um (top-9; the west and
east strips take up the width for 1.60:1) cut the strips' and the fill's
share from 66% to 38%. The overflow is now mostly in the channels
(M3, M5, M7):

====================== ========== ======
Region                 Overflow   Share
====================== ========== ======
north strip            11,694     31.1%
east channel           11,466     30.5%
west channel           7,769      20.7%
over the fill          2,480      6.6%
south strip            2,240      6.0%
over the banks         1,616      4.3%
====================== ========== ======

3. Power grid
=============

top-7 and top-8 also set the grid: M7 over the partitions at 5.4 um, where
the top routes little on M7, and at 10.8 um in the channels, where the
crossbars need the vertical tracks; V6 cut pitch {0.34 0.08} and V8 0.114;
1 um between the 1.6 um M8 and M9 straps. ``flow/scripts/top_bumps.tcl``
puts a bump on every M9 strap of each rail at a 36 um pitch along it, with
VDD rows counted from the south margin and VSS rows from the north, and
writes ``bumps.csv``, the solver's source files and ``bumps.toml`` for
sign-off. With each partition at its own placed power (bank 33.5 mW, fill
32.6 mW) the top grid dropped 1.23% on VDD and 2.21% on VSS at the placed
stage of top-9, so VSS is 0.21 points over the top's 2% share. The worst
VSS drop is at the top's own cells in the east channel, where one VSS
strap of M7 serves the channel.

4. Not checked
==============

Overflow after detailed placement is only an estimate of detailed
routing. The partitions' powers are their placement-stage figures.
