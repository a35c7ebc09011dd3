==========================================
top-20: the first routed top on this RTL
==========================================

Run top-20 took top-19's placement and global route (commit ``05bd298``,
reproduced exactly) through detailed routing, fill and the GDS merge, so
that the top could be signed off once, as it stands. Setup and hold were
known to miss at global route (-402.4 ps and -125.9 ps), so this layout is
a measurement, not a candidate. The detailed router was stopped after eight
passes (``cbaf6b1``), since each pass took about ten minutes over the
top's 500 markers.

1. Results
==========

The table gives the flow's figures at each stage, at the slow corner
unless marked.

================================ ============ ============
Figure                            global route routed
================================ ============ ============
setup WNS                         -402.4 ps    -184.7 ps
setup TNS                         -81.3 ns     -12.6 ns
hold WNS, slow / fast             -125.9 /     -46.9 /
                                  -109.4 ps    -52.2 ps
slew misses                       837          388
overflowing gcell edges           839          n/a
router markers                    n/a          215
================================ ============ ============

The markers are mostly M6 shorts over the fill (311 after the fifth pass),
where the crossbar buses cross the spine. The stock final report's
extraction refuses the layout (164 faults), so the merged
GDS was written by the flow's merge step by hand and the final report was
not made. The router's timing extraction of the routed database gave the
figures above.

The worst routed setup path is a bank's response word crossing to a port
on the other side of the spine, through the response crossbar's AND-OR
gate, which drives about 300 um of unbuffered wire, because the repairs
after global routing are off at the top::

    u_bank2/a_rsp[43] -> g_response[3].u_response.rsp_data[43]
      583.9 1457.6 ^ _20356_/Y (AO221x1_ASAP7_75t_R)
     -184.7   slack (VIOLATED)

2. Sign-off
===========

The whole sign-off run of top-20 (commit ``1caaa24``, two cores) passed
lock, design, size, structure, placement, grid, RTL and netlist
equivalence, crossings, parasitics, corners, power, macros, IR (with the
bumps as sources), bench, coverage and the SDC checks. It failed these,
which stand in ``signoff/pending``:

=================== =======================================================
Check               Figure
=================== =======================================================
slack               setup -165.9 ps func SS (238 endpoints), hold -62.6 ps
                    SS and -52.5 ps FF (34 to 64 endpoints)
electrical          249 to 330 pins over 150 ps; 3 inputs without a buffer
routing             69 shorts, about 1,600 rule markers
lvs                 the same 69 shorts
clocks              port-register skew 85.1 ps SS against 47.2 ps
=================== =======================================================

The worst setup path now starts at a client input::

    setup/func/SS  -0.16593 ns, cli3_req_valid to g_port[3].u_queue.u_spare_gate.u_icg/ENA
    hold/func/SS   -0.062596 ns, cli3_req_data[4] to g_port[3].u_queue.spare_data[4]$_DFF_P_/D
    drop/VDD 0.94 %, drop/VSS 0.85 % (at most 2), from the bump sources

Most rule markers are end-of-line keep-outs on M4 and M5 between the top's
wires and the edge shapes of the fill's exact abstract (1,191 on M4), which
the detailed router does not keep clear.

The run was stopped in its DRC check, which had covered 29 of the die's
154 windows in 66 minutes, so the DRC deck, the gate-level simulation and
the run's mutant check were not judged. The top's mutants pass in CI's
function check, and the router's 215 markers stand for DRC until the
next run.

3. Own checks
=============

The own checks of the top ran on its global-route database, since the
routed one cannot be extracted (``make own-wooler_tlb
OWN_ODB_wooler_tlb=.../5_1_grt.odb``). Scan shift, SLVT share, hold
buffers, cell counts and totals passed. These failed:

* Flat timing at the slow corner: setup -216.6 ps (184 endpoints), hold
  -2.6 ps, in the functional mode. The worst path into the top from a
  partition ran from the fill's ``slot_take`` through every bank's
  arbiter into a port queue's spare-entry clock gate (-151.0 ps). That gate
  no longer sees the pop (``b4d72a3``), which this layout predates.
* Top clock at the slow corner: the top's port registers spread from 401.8
  to 512.2 ps (skew 110.4 ps against 47.2 ps); the partitions' boundary
  registers are within 32.6 ps.
* Floorplan: the widest channel is 12.02 um. The floorplan puts the fill
  at x = 133.164 um (channels of 11.988 um), and macro placement moves it
  0.036 um east onto its track grid.

4. What is open
===============

The X stage and the port queues have no compact place on this floorplan,
so the grant and pop loop, the request words and the response words all
cross the fill in one cycle. The next top needs that structure changed
(a place for the loop that every bank reaches, or a request path that
does not close a loop across the spine), the repairs after global routing
back on, and the fill's position snapped so that both channels stay
within 12 um.

A global route of the same settings on the spare-gate change and the
narrower drawn channels (top-21, commit ``536997f``) gave setup -332.1 ps
and hold -94.5 ps, against -402.4 ps and -125.9 ps, but 3,122 overflowing
gcell edges instead of 839. Its worst path after placement is now an
input, ``cli7_req_data[70]`` into its port queue's head register
(-60.2 ps).
