=====================================================
top-36: the scan enable tree's top, and cells pushed out
=====================================================

top-36 is top-35 with the top of the new scan enable tree mended. It ran
over the same placement, in the same build folder, with the same tree
options, given on the command line.

1. Change
=========

The scan enable tree keeps its two lower levels (a BUFx4f for each group
of at most 16 loads in a 12 um square, a BUFx6f for each group of at most
12 of those in a 48 um square). The port's own net, which spans the die,
is buffered by the slew repair with every other net held, which put
16 repeaters on it. In top-35 the 192 um level had left wires of 265 um
(267 ps at sign-off) and the port drove the last five buffers across the
die (996 ps).

2. Results
==========

The table below sets top-36 beside top-35.

========================== ==================== ====================
Figure                     top-35               top-36
========================== ==================== ====================
setup after the tree       -113.6 ps            -103.4 ps
global route setup         -125.8 ps            -117.2 ps
global route hold, fast    -37.5 ps             -49.5 ps
overflowing gcell edges    23                   16
routed setup (flow)        -18.0 ps             -27.8 ps
routed hold, slow          +0.4 ps              -2.8 ps
router markers             0                    6
sign-off setup, SS         -24.0 ps (4)         -27.5 ps (5)
sign-off hold              -0.3 ps FF (1)       -4.8 ps SS (1)
slew misses, SS / TT / FF  620 / 184 / 104      622 / 183 / 118
worst slew, SS             996 ps (scan port)   419 ps (data)
clock slew, TT             85.9 ps (373 pins)   83.2 ps (315 pins)
port-register spread, SS   66.1 ps              73.0 ps
========================== ==================== ====================

The scan enable tree has no miss left. Six markers were left after eight
detailed-routing passes (two end-of-line keep-outs, an end-of-line spacing
and a spacing on M2, a short each on M3 and M7), so the report's
extraction refused the layout and its GDS was merged without it.

3. What the run showed
======================

The 600 data pins over the limit are on wires of 150 to 200 um behind a
BUFx2 or BUFx3, most of them from the east end of the channel between
banks 0 and 2 (x = 123 um) to the corners of the X cluster's strip
(y = 69 and 160 um). The clock leaves of the port queues stand at the same
corners. Legalizing pushes every cell that is not a member of a placement
region out of it, and the buffers that repair and the clock tree put in
are members of none. A leaf moved to the middle of its registers at
(60, 116) um came back to (20.3, 159.3) um after legalizing, for both an
inclusive and a suggested region, and stayed where it was put once the
regions were gone. Two tries on that finding:

* Slots of 1.5 um kept free in the X cluster through placement for the
  leaves (a hard blockage every 5 um on every sixth row, 401 slots, freed
  before the tree): the leaves stood at the corners all the same, and setup
  read -191.6 ps after the tree and -259.0 ps at global route.
* Each free buffer or inverter whose neighbours lie mostly in one region
  joins it at their middle before each legalization, the clock tree's
  included: clock slew and port registers came inside their bounds by the
  estimates, but the moved leaves unbalanced the tree, and global route
  read -207.0 ps on the paths from the reply slots into the crossbar
  registers (launch 737 ps, capture 491 ps).

top-37 keeps the second for the repairs in placement, and releases the
regions before the tree.
