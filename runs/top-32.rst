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
the layout (23 faults) and no GDS was written from this run.

3. top-34
=========

top-34 (``1e8e77d``) moved the walker link's pins to the west edge south of
the X cluster's strip and bound the walker link to a region beside them:
in top-33 the X cluster had pushed it out of the middle of the west strip,
and its PTE buffer spread from x = 78 to 210 um (sign-off setup -46.6 ps on
its paths). Global routing left 32 overflowing gcell edges, and eight
detailed-routing passes two markers. The report's extraction refused the
layout for its one short, so the final stage merged the GDS without the
extracted report (``9eeaa4d``).

4. Sign-off
===========

Both layouts were signed off in every check but DRC, each in its own build
folder, top-33 at ``8754b29`` and top-34 at ``1e8e77d``: SIGNOFF FAIL for
both. top-34's figures stand in ``runs/signoff.csv``.

================= ========================== ==========================
Check             top-33                     top-34
================= ========================== ==========================
setup, func SS    -46.6 ps (11 endpoints)    -28.2 ps (10 endpoints)
hold              -3.8 ps (1 endpoint)       -4.5 ps FF (2 endpoints)
data transition   87 to 213 pins over        126 to 641 pins over
clock transition  88.3 ps at TT (703 pins)   95.2 ps at TT (847 pins)
port-reg. skew    n/a                        84.5 ps (at most 47.2)
routing, LVS      29 router markers          2 markers, 1 short
IR drop                                      1.77 % VDD, 1.37 % VSS
gatesim           inval seeds 3 and 11 fail  inval seeds 3 and 11 fail
levels            no partition report        no partition report
================= ========================== ==========================

The other checks passed in both: lock, design, size, placement, structure,
grid, equivalence, RTL, parasitics, corners, crossings, bench, coverage
(top-34: 99.55 % of lines, 98.76 % of branches), mutants (top-34: 29 of 30,
and 17 of 20 control), macros, power, IR, SDC, constrained, exceptions
and goals. Excerpts of top-34's report::

    OPEN  slack  setup/func/SS: -0.026835 ns, scan_in[16] to u_fill/scan_in[0];
                 output_setup/func/SS: -0.028201 ns, g_response[4].u_response.rsp_data[9] to cli4_rsp_data[9]
                 hold/func/FF: -0.004509 ns, g_port[7].u_queue.second_data[27] to g_port[2].u_queue.head_data[41]/SI
    OPEN  electrical  slew/func/SS: 641 pins over; worst g_stage[0].lk_req_q[42]/SE 0.3705 ns
    FAIL  clocks  slew/func/TT: 95.178 ps (at most 60), g_port[2].u_queue.third_data[43]/CLK
    PASS  ir  drop/VDD 1.7676 % (at most 2), drop/VSS 1.3727 %
    FAIL  gatesim  synth/test=inval,seed=3: fails from seed2, ones

The gate-level failure is a real one: RTL simulation with Verilator's
random or all-ones initial values fails ``+test=inval`` at seeds 3 and 11,
and from zeros it fails at 10 of 12 further seeds (13, 17, 21, 23, 29, 31,
37, 43, 47 and others), while the RTL of ``ad507cb`` passes all of them from
every start. The bench finds a 2 MB walk written after a second walk of its
granule was sent, which the specification allows only for a poisoned walk.
Zeroing the port registers' and queues' data registers at start does not
change it, so it is not their missing reset. With the port register made
transparent in a scratch copy (latency 7 again, the three-entry queue
kept), seeds 3, 11, 13 and 23 still fail from zeros or ones, so the failure
follows the new queue's buffering and ready timing, not the added cycle.

The cause was found later in the bench, and the RTL stands. Traced at
seed 13, the invalidate poisons the walk as the specification asks, and no
entry is written for it. Two faults in the bench's check of a poisoned
2 MB walk made the false error, and both grew with the new queues:

* The second walk of the granule was released by a fixed timer of 120
  cycles. Invalidate-by-context's 128 steps own every bank slot, so the
  streamed lookups miss and send the second walk only after the steps,
  and the timer could release it before the check. The page was then
  written legitimately, and the check read that as a hit.
* With all eight ports streaming, the port registers and three-entry
  queues held 32 lookups through the steps, whose misses filled the
  32-entry miss queue. The check's lookup was blocked, and a lookup that
  sent no walk in 100 cycles was read as a hit.

The bench of ``6a626ba`` holds the second walk until the check, streams on
six ports and checks on port 7 with its own probe, and reports a blocked
check as an error of its own. With it, ``+test=inval`` passes in RTL at
seeds 3, 11, 13, 17, 21, 23, 29, 31, 37, 43, 47, 53, 59 and 61, each from
Verilator's initial states 0, 1 and 2, and every run of the bench's list
passes. Seed 13 could not join the bench's list, which sign-off holds to
twelve runs.

The DRC deck was not run. In top-20's run its windows took 8 to 27 minutes
each on one core, about 40 core-hours for the top's windows.

5. Own checks
=============

The own checks ran on top-33's global-route database, since extraction
refuses the routed one (``make own-wooler_tlb OWN_ODB_wooler_tlb=...``).
Flat timing at the slow corner: setup -47.7 ps (23 endpoints, chain ends of
the partitions into the scan outputs), hold -7.7 ps (8 endpoints). The
floorplan check compared the die with the main build folder's floorplan of
top-20 and failed that figure alone; the others passed (channels 11.92 um,
aspect 1.50, scan chains complete, scan enable a tree of 671 buffers).
