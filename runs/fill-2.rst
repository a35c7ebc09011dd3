=====================================================
fill-2 to fill-8: congestion, reply strips, port tree
=====================================================

The fill was rebuilt from its floorplan on the RTL that registers the
returned walk credit, eight times, one change a run or two. fill-8 is the
final layout: it routes with no router marker and meets setup and hold at
both corners.

1. Congestion
=============

The global route of fill-1 overflowed on the vertical layers alone::

    M3    399281   297375   74.48%   0 /  4 / 2586
    M5    297025   213948   72.03%   0 /  3 / 1908
    M2, M4, M6: 46, 59 and 50 % used, 25, 94 and 12 tracks over

The overfull gcells lay between y = 30 and 70 um, across the whole width of
the channel between the two southern allocator copies, which close M1 to M4
over 8.4 um on either side. The reply buses were not the cause. Of the
vertical wire in the route guides, 304,000 um belonged to inner nets,
26,400 to the clock, 10,500 to reply_data and 5,700 to c_req. The hot
band holds the walk records and their read multiplexers (164 record_q
registers with AO221 and AO332 trees), whose nets span 20 to 40 um upright.
Cell density there was 45 to 49 %, no higher than elsewhere.

These changes went in:

* Global-route margins by layer (``flow/tlb_fill/fastroute.tcl``): M2 keeps
  the stock 0.25 for pin access, M3 0.15, M4 0.15, M5 and M6 0.10. The
  detailed router of fill-1 cleared 2,586 overfull M3 edges with no marker.
* Placement swells cells until the routes reach 75 % of capacity
  (``-routability_target_rc_metric 0.75``), since the tree, the repairs and
  the reply strips add demand after placement.
* The walker and broadcast pins keep 4 um from the allocator copies, whose
  corners were crossed on M5 alone.

Overflow fell from 4,625 tracks to 284 with the first two, and to between
25 and 92 in the later runs, where it moved with the placement more than
with the last setting. What is left sits
at the top of the channel (y = 60 to 65 um) and under the lower edge of the
M6 band at 37.4 um, one track on each edge. fill-8 was routed past it
(``GRT_CHECKS_FATAL=0``), and the detailed router left no marker after its
fourth pass (60, 18, 0, 0).

2. Setup
========

fill-1's misses were output paths from reply_q. The placer had spread each
port's reply registers toward the queue entries that feed them, up to
115 um from their pins (port 0: y = 64 to 179 um for pins at y = 180)::

    -48.9  u_queue.g_reply[5].reply_q[5] -> reply_data[485]   (fill-2, global route)
    68.1   clock to output, then 4 rebuffers (138 ps) to the pin

The output budget leaves a quarter of the period, less uncertainty and
derates, for clock to output and wire. Each port's reply_q, its clock gate,
reply_valid and take_q now lie in a strip 6 um deep along their pin slot
(``flow/tlb_fill/pins.tcl``), and the long wire moves to the register's
input, which has the whole cycle. The 352 failing reply endpoints at the
tree went to none.

What failed then were inputs into registers that the tree clocked 12 to
21 ps before the mean, among them ``inv_accept``, which reaches the 64
walk_open and walk_poisoned registers of the walk table through the poison
logic::

    -14.7  inv_accept -> u_walks.walk_open[21]   (fill-3, global route)
           input buffer, INVx8 (fanout 10), BUFx6f, AO21: 107 ps

The tree builder spends skew on data paths, but it read the SDC from before
the tree, in which the ports count from the clock at its port: inputs
looked 300 ps early and outputs 300 ps late, so the port paths did not
weigh in its choice.
The SDC is now read before the tree too, against a register pin whose
latency follows the tree as it is built (``cts_pre.tcl``). On fill-5's
placement this took global-route setup from -33.5 to +0.9 ps, the tree's
latency from 240-330 to 188-259 ps and the hold cells from 2.1 to 1.3 % of
the area. The bank keeps its signed-off tree (``CTS_PORT_BUDGETS = 0``).

3. Macro clocks
===============

The allocator copies are clocked after most registers, as in the bank.
Their paths keep at least +385 ps of setup at the slow corner and +16.9 ps
of hold at the fast one (``u_alloc.ram_addr[28]`` to
``u_alloc.g_bank[3].u_copy.u_macro/addr_in[4]``), so this costs nothing.

4. Port buffer
==============

Sign-off's electrical check found one input that meets logic with no
buffer between::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: lk_ctx[7]

Placement's repair had folded the port's buffer into a rebuilt AND2, and no
later step put one back. The tree step now gives each such input a buffer
ahead of timing repair, and the global-route stage fails if one is left.
On fill-8's placement a trial buffered four inputs (c_req[23], c_req[26],
c_req[49] and lk_ctx[7]), and routed with no marker at +0.8 ps; fill-8
itself is signed off as it was built.

5. Runs
=======

The table gives each run's change and its figures at global route (slow
setup, fast hold, overflow in tracks); fill-8 is also given routed.

=========== ============================================ ======== ====== ========
Run         Change                                       WNS (ps) Hold   Overflow
=========== ============================================ ======== ====== ========
fill-1      bank's settings                              n/a      n/a    4,625
fill-2      layer margins, swell to 90 %                 -48.9    2.4    284
fill-3      reply strips                                 -14.7    2.3    146
fill-4      M3 margin 0.20                               -9.3     3.3    86
fill-5      swell to 80 %                                -33.5    1.6    25
fill-cts-3  tree reads the port budgets (fill-5 places)  +0.9     10.9   31
fill-6      swell to 75 %, with the new tree             +3.7     10.1   92
fill-7      M3 margin 0.15                               -6.5     5.9    27
fill-8      pins clear of the macros                     +1.0     6.2    78
fill-8      routed and extracted                         +3.9     6.0    0 markers
=========== ============================================ ======== ====== ========

fill-8 ends with 47,095 cells of 6,813 um2, 63.9 % utilization with the
macros, and hold cells at 2.3 % of the area (fill-1: 6,863 um2, 4.0 %).

6. Sign-off
===========

fill-8 was signed off whole at commit e048672, whose RTL it was built from.

The following table gives the slack of each mode and corner, in ps.

====== ============ ========== ============ ==========
Mode   Setup, SS    Hold, SS   Setup, FF    Hold, FF
====== ============ ========== ============ ==========
func   +2.0         +14.8      +94.6        +6.3
shift  +2266        +14.8      +2359        +6.3
====== ============ ========== ============ ==========

Routing, DRC, LVS, clocks, IR (0.18 %, 1.3 mV at 20.0 mW), gatesim and the
rest pass; utilization is 64.4 %, the clock's mean latency 226 ps with
40 ps of skew, and the port registers lie within 24 ps of the mean. Three
checks failed:

* structure: 70 unread inputs, the reserved bits of the PTE return word and
  of the allocator entry. They are now listed under [[allow]], and the
  check passes at commit 9328b54.
* electrical: lk_ctx[7] has no port buffer (section 4).
* mutants: the benches catch 23 of 30 mutants (76.7 %, at least 85 %), a
  bench matter.

7. Still open
=============

Commit 13a8eb1 changed the fill's RTL after this layout (refills and
allocator writes a cycle later). A trial of the committed flow on it, in a
build of its own, met setup at global route (+2.0 ps) but left 885
overfull gcells (M3 679, M5 310 tracks), in the same band at the top of
the channel between the southern allocator copies. That band needs more
than margins: less logic in the channel or more vertical tracks there.
