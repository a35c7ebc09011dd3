===========================================================
fill-15: the fill repaired to A1's transition, and reverted
===========================================================

fill-15 tried the plan that the A1 fill's miss had asked for: build the
A0 fill with A1's 100 ps limit in view, as the top is built, so that the
A1 repair of the fill needs sizing alone. Its placement and global-route
repairs aimed at 90 ps (``SLEW_MARGIN = 40`` in the fill's settings) and
its routed repair at 95 ps (in place of 145 ps). Everything else was the
flow of ``56550f0``. It was built by ``make views-tlb_fill`` on eight
threads from the floorplan on, in nine minutes.

1. Result
=========

The placement repair found 1,781 pins over its aim, against 562 in
fill-14, and inserted 1,840 buffers; placement met setup by 45.1 ps, as
fill-14 did (44.3 ps). Global routing overflowed on 68 gcells (105 in
fill-14). After the detailed route the repairs' figures were, by the
flow's own extraction::

                     fill-14            fill-15
    routed, start    -18.2 ps           -6.3 ps
    routed repair    -10.3 ps, 0 slew   -11.0 ps, 3 pins over 150 ps
    final report      -7.9 ps           -11.0 ps, 3 pins over 150 ps
    pins over 95 ps   (not counted)     154 after the repair's round
    cell area        7,006.6 um2        6,954.3 um2

The three pins over the A0 limit (204.4, 160.2 and 152.1 ps) sit on a
chain of the global-route repair's buffers, ``load_slew26904`` to
``load_slew26949``, 14 um apart, whose net the detailed router took round
a crowded patch of the block's middle, about three times its length. The
routed repair could not mend them: sizing its drivers was not enough,
and repair_design prices a new wire by the estimate, which sees the
short distance. The repair's aim of 95 ps also cost setup on the way
(-6.3 to -11.0 ps), where fill-14's repair had gained it.

2. Decision
===========

fill-15 misses A0 itself on transition and on setup by about as much as
the flow's extraction reads pessimistic (fill-14: -7.9 ps in the flow
against +2.3 ps at sign-off), so it was not signed off. The fill went
back to fill-14's settings; its layout is rebuilt bit for bit (its views
match the hand-off copies of fill-14), and the A1 miss is taken up in the
A1 repair instead: a repeater halfway along the long nets that
repair_design prices too low, and the edge margin held (record
eco-tlb_fill).
