=====================================================================
top-22 to top-31: the request path with port registers, placed
=====================================================================

These runs took the top through placement, the clock tree and global
routing after the port registers of design review B3 (stage P, commit
``a0f1ae4``), each changing one thing that the run before showed. They ran
in a build folder of their own on the partitions' routed views (bank-4 and
fill-10, the abstracts with their pins' own wires joined, ``d519556``), on
eight threads. Runs top-22 to top-28 ran on commit ``c8dd238`` with the
change of their row made in the working tree. top-29 ran the RTL of
``a0f1ae4`` with the floorplan settings committed in ``14cfe9b``, top-30
the RTL of ``64b1771`` with those settings and 45 um along the spine, and
top-31 ``6654505`` as committed. Figures are the flow's, at the slow corner unless marked;
"overflow" counts the gcell edges that global routing left over capacity,
and "map" the summed overflow of ``make top-congestion``.

1. Runs
=======

======= ========================================== ========= ============ ================
Run     Change                                      Placed    Global route Overflow (map)
======= ========================================== ========= ============ ================
top-22  port queues and X stage bound 60 um around  +33.1 ps  -351.3 ps,   14,956
        the west channel's crossing; port                     hold -87.0
        registers with the response registers;
        each constant output its own tie cell;
        scan chains of banks 1 and 3 on the east
        edge (from the west edge: -85.7 ps)
top-23  region 90 um, port pins gathered at the     -177.4 ps -1,442.2 ps, 17,723
        response regions                                      hold -664.1
top-24  region 60 um, pins gathered                 -27.2 ps  -296.9 ps,   14,256 (72,856)
                                                              hold -67.4
top-25  X stage left free, M5 straps 5.4 um apart   -146.3 ps n/a          (70,073)
top-26  region 60 um, pins over the partitions'     +51.1 ps  -501.1 ps,   13,114 (68,464)
        span, M5 straps 5.4 um                                hold -180.5
top-27  port registers left free                    -622.9 ps stopped      n/a
top-28  north and south strips 24 um (16 before)    +12.0 ps  stopped      (38,940)
top-29  X cluster along the channel between banks   +60.1 ps  -688.6 ps,   2,692 (23,231)
        0 and 2, 30 um up and down the spine                  hold -421.7
top-30  queues on enables (``64b1771``), 45 um      +28.1 ps  -423.9 ps,   10,835
        along the spine (at 30 um: 118 sites                  hold -129.5
        short in detailed placement)
top-31  X cluster reaching into the west strip,     +19.1 ps  -387.6 ps,   5,911
        30 um along the spine                                 hold -174.8
======= ========================================== ========= ============ ================

2. What the runs showed
=======================

* Left free, the port queues spread over the whole die (queue 6 from
  x = 16 to 329 um in top-22's first placement), and the pop loop through
  them missed by 260 ps at placement. Bound in one region with the X stage
  they met timing at placement, but the 8,400 cells of that cluster and
  the words from the north and south port registers overflowed the west
  channel on M3 and M5 (top-22 to top-26).
* The congestion map of top-24 put 31% of the overflow in the north strip
  and 17% in the south strip, most of it on nets inside the response
  regions, which the port registers had joined. At 24 um the strips' share
  fell from 22,467 and 12,108 to 2,121 and 1,565 (top-28); the die became
  343.5 x 229.0 um (aspect 1.5).
* Gathering a side's port pins at its response regions did not lower the
  overflow (top-24 against top-26); the pins stay over the partitions'
  span.
* Along the channel between banks 0 and 2 the X cluster leaves the west
  channel to the vertical runs, and the words from the port registers can
  come down over the banks on M7 (top-29: 2,692 edges). Its clock tree then
  showed the queues' gated branches up to 762 ps against 487 ps for the X
  stage's own registers (skew 271 ps), so the queues now load through
  enables (``64b1771``), and the worst path after the tree became the
  reply take from the X cluster into each port's response select
  (-153.4 ps), which now gets a register of its own in each response block
  (``a584c20``).
* Every run lost 200 to 500 ps of setup and 100 to 400 ps of hold from the
  tree's placement estimate to global routing, since the repairs after
  global routing were off. They run again from top-32.

From top-28 on, the floorplan placed the northern banks from the strip's
height rather than from the southern banks' snapped position, so the
channel between the banks was 12.15 um, over the 12 um limit. The
floorplan now stacks them from the southern banks (11.88 um), which moves
the northern banks 0.27 um down; the runs from top-32 on have it.

3. What is open
===============

The top's clock tree reaches its gates up to 376 ps before its last
register (top-30), so every clock-gate enable at the top has less of the
period than its registers. Global-route overflow stays in the thousands of
gcell edges, concentrated in the west channel above and below the X
cluster.
