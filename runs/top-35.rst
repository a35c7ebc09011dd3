============================================================
top-35: the scan enable tree by location, smaller clock leaves
============================================================

top-35 is top-34's layout (RTL and floorplan of ``1e8e77d``) with two
changes after placement, which is the same as top-34's (+8.1 ps). It ran in
a build folder of its own on the partitions' routed views (bank-4 and
fill-10), on eight threads. Figures are the flow's at the slow corner
unless marked, and sign-off's from a run of the timing, clocks and
electrical checks alone.

1. Causes
=========

The scan enable tree that placement left was built while ``scan_en`` was
held at 0 by case analysis, so its slews were never timed. It was up to
twenty buffers deep, and its leaves ignored where their loads lay: in
top-34 one BUFx2 at (126, 161) um drove 16 scan enables from x = 68 to
128 um, 370 ps at sign-off. Scan enables were 440 of top-34's 641 slew
misses at the slow corner.

The clock leaves of the port queues stood far from their registers: the
tree builder's leaf buffers were legalized up to 45 um away, at the
corners of the X cluster's strip (y = 69 and 160 um), while their
registers sat at (60, 115) um. The builder also reported that its skew
limit was used up by its own reserve::

    68 ps kept back for what cells, legalizing and routing may add to a
    tree with skew on purpose, which takes up the limit of 60 ps
    leaves aimed at a slew of 72.0 ps at the registers, driving 64 pins
    at most

(paraphrased; the tree builder's own lines are kept with the tools' log
excerpts)

2. Changes
==========

* After the clock tree, the old scan enable buffers are removed, and a new
  tree is built by location: a BUFx4f for each group of at most 16 loads in
  a 12 um square, a BUFx6f for each group of at most 12 of those in a
  48 um square, and so on up to the port. Scan enable is false-pathed in
  the flow (it was before for setup alone).
* The tree builder's options for the top became ``-max_slew 55 -max_skew 85
  -may_skew 25 -sink_clustering_size 16`` (from ``-max_slew 80 -max_skew
  60``), given on the command line.

The tree options were chosen from clock trees built over the same
placement, judged by placement estimates (clock slew at the typical corner,
counted against 60 ps, and the spread of the port registers around their
mean at the slow corner). The estimates run about 1.4 times sign-off's
clock slew.

=================================== ========= ========= ========= ========
Tree options                        setup     clock     clock     port
                                    after     slew TT   pins      regs.
                                    tree      worst     over      over
=================================== ========= ========= ========= ========
-max_slew 80 -max_skew 60 (top-34)  -114.9 ps 140.4 ps  1,368     222
same, -max_skew 85                  -114.9 ps 140.4 ps  1,368     222
-max_slew 60 -max_skew 85, 20 sinks -138.1 ps 129.0 ps  951       301
same, -no_timing                    -196.3 ps 118.8 ps  347       10
-max_slew 55 -max_skew 85           -113.6 ps 121.0 ps  790       9
-may_skew 25, 16 sinks
=================================== ========= ========= ========= ========

A slew repair of every net after the tree, with a 40% margin, was also
tried: it put setup at -552 ps before the tree's timing repair, which ended
at -537 ps, so it was dropped. A cap of 0.80 on the placer's density
(``-routability_max_density``), to leave room for the leaves in the
X cluster, took placement setup to -529 ps after the tree and -618 ps at
global route with 181 overflowing edges, so it was dropped too.

3. Results
==========

The table below sets top-35 beside top-34.

========================== ==================== ====================
Figure                     top-34               top-35
========================== ==================== ====================
setup after the tree       -160.7 ps            -113.6 ps
global route setup, TNS    -138.1 ps, -5.47 ns  -125.8 ps, -5.56 ns
global route hold, fast    -17.6 ps             -37.5 ps
overflowing gcell edges    32                   23
routed setup (flow)        -76.8 ps             -18.0 ps
routed hold, slow / fast   +2.8 ps              +0.4 / +2.3 ps
router markers             2                    0
sign-off setup, SS         -28.2 ps (8)         -24.0 ps (4)
sign-off hold, FF          -4.5 ps (2)          -0.3 ps (1)
slew misses, SS / TT / FF  641 / 208 / 126      620 / 184 / 104
clock slew, TT             95.2 ps (847 pins)   85.9 ps (373 pins)
port-register spread, SS   84.5 ps              66.1 ps
cells, area                35,697, 4,698 um2    34,484, 4,430 um2
========================== ==================== ====================

Detailed routing ended with no marker in eight passes, and the final
report's extraction accepted the layout. The worst setup path runs from the
reply slot's ``pending[0]`` into bank 2's crossbar register; the worst hold
path is ``scan_in[23]`` into a crossbar register's scan input. The
port registers' mean clock arrival is 0.500 ns at the slow corner, and the
response registers of ports 6 and 7 come at 0.566 ns (274 of 1,658 port
registers over the bound). The spread at the typical corner now passes.

No scan enable is over the limit now. The new tree's top was wrong,
though: the 192 um level left wires of 265 um (267 ps), and the port drove
the last five buffers across the die (996 ps). The other misses are data
nets of 150 to 200 um behind a BUFx2 or BUFx3, most of them from the east
end of the channel at x = 123 um to the west strip at y = 160 um, where
the channel's cells were pushed.

4. What is open
===============

The clock slew still misses 60 ps at the typical corner, and the port
registers still spread over the 47.2 ps bound, because the leaf buffers
stand outside the X cluster's region (top-36 finds why). The top of the
scan enable tree is mended in top-36. Gate-level simulation, routing and LVS checks were not run on
this layout.
