================================================================================
top-46 to top-48 and fill-16: layouts after the reply, credit and slave mends
================================================================================

Commit ``50cb078`` changed three things in the RTL. The top pulses
``reply_take`` two cycles before it takes a reply, so that the fill's next
reply of a port reaches the reply register in the second cycle after the
take. The credit count takes a hit's release in the cycle in which
``c_hit`` is seen. The AHB-Lite slave holds a transfer that arrives as the
fabric reset ends. The fill and the top were laid out again. The bank did
not change and was rebuilt to the routed database of bank-6 (the same
DEF). Every run below was built by ``make layout`` and ``make layout-a1``
on four threads a stage, and judged by sign-off's slack and electrical
checks alone (quick checks, ``signoff run ... --only slack,electrical``).

1. fill-16
==========

The fill gained 16 registers (two more stages of each port's take), and
its placement came out differently. Global routing left 288 overflowing
gcells against the flow's gate of 200 (fill-14: 105), each over the layer
margins by one or two tracks and with free tracks::

    [INFO GRT-9010] 359 gcell edges exceed the adjusted capacity by 362 tracks; all have free tracks.
    grt: tlb_fill 288 overflowing gcells

With the gate at 300 (``9c06030``) the detailed router finished with no
marker, and the flow's own final report read setup -4.1 ps against -7.9 ps
for fill-14. The quick check passed with setup +5.3 ps and hold +4.6 ps.

2. top-46: the credit count
===========================

In top-46 the credit logic added the hits of the cycle as a count to the
free count and compared the sum with the lower wants. Synthesis estimated
the X stage's worst path, from ``u_bank1/c_valid`` through the credit
compare, the issue and the queue pop to a port queue's head register, at
+0.05 ps, where top-45's worst path (from ``u_fill/alloc_take``) had
+5.8 ps. After routing and the scripted repair the flow read -0.4 ps, and
the quick check failed on setup::

    fail setup/func/SS: -0.007855 ns (at least 0), g_port[1].u_queue.head_data[75]$_DFFE_PP_/QN
         to g_stage[3].lk_req_q[11]$_DFF_P_/D; 3 of 10419 endpoints miss, by 0.01324 ns in all

3. top-47: the hits as thresholds
=================================

In top-47 (``91d01ef``) the four hit bits become thresholds (at least one,
two, three or four hits), which are joined with the registered compares of
the free count against 0 to 4 before the lower wants select among them.
Synthesis estimated the worst path, now from ``u_bank2/c_hit``, at
+2.2 ps. The routed top still lost 40 to 50 ps on the X stage against
top-45, on paths that the change does not touch as well as on those that
it does. The table gives the worst slack of each group of endpoints by the
flow's extraction of the repaired top.

================================== ========= =========
Endpoints                           top-45    top-47
================================== ========= =========
``g_stage[0].lk_req_q``             +55.7     +36.4
``g_stage[1].lk_req_q``             +58.7     +2.1
``g_stage[2].lk_req_q``             +56.2     +20.5
``g_stage[3].lk_req_q``             +47.3     -1.3
port queues, ``head_data``          +74.5     +6.1
port queues, ``second_data``        +61.3     +8.0
================================== ========= =========

The request-word paths to the far banks' stage registers run from a port
queue's head through the round-robin pick and the request mux, and none of
them passes the credit logic. The credit's own paths kept room: from
``u_credit.credits[0]`` to a port queue +26.6 ps, and from
``u_bank2/c_hit`` +70.6 ps, since the bank's output arrives at 555 ps.
Placement moved the port queues and the X-stage logic, and the paths to
bank 1's and bank 3's stage registers grew by 40 to 50 ps of wire and
buffers. Sign-off read these paths up to 7.5 ps worse than the repair's
extraction in top-46 (-7.9 ps against -0.4 ps).

4. top-48: the repair aims 10 ps over setup
===========================================

The top's repair of the routed A0 database, and its A1 repair, had no
setup margin and stopped at 0 ps by their own extraction. From
``5528424`` both aim at 10 ps. The repaired A0 top read +9.0 ps by the
flow, and the quick checks passed:

================ ============ ============
Check             A0 top       A1 top
================ ============ ============
setup, func SS    +14.3 ps     +13.9 ps
hold, func FF     +1.6 ps      +1.3 ps
electrical        pass         pass
================ ============ ============

5. The A1 fill
==============

The A1 repair of fill-16 ended with setup +6.3 ps, hold -0.85 ps on one
input path (``alloc_index[1]`` to ``u_alloc.ram_index[1]``, +1.2 ps by the
repair's extraction) and one pin at 101.1 ps (``load_slew13735/A``, the
input buffer of ``c_req[97]``). With 3 ps of hold margin for the fill
(``237975e``), hold read +2.4 ps and setup +6.6 ps, and the pin 100.2 ps.
That run also stopped first where the repair put a hold buffer before a
kept port cell; the repair now skips kept cells and nets. The pin of
``c_req[97]`` is on the fill's east edge, and the A0 placement put its
input buffer 69 um away at the west edge (``c_req[14]`` and ``c_req[59]``
have the mirror case), so the top's driver sees the whole width of the
fill. The A1 repair keeps every cell and net at the ports, so it can
neither move that buffer nor shorten the wire, and the pin stands in the
pending list.

6. make signoff at 41c77d9, and fill-14 again
=============================================

A ``make signoff`` run of ``41c77d9`` in a clean clone rebuilt these
layouts. Its partition runs ended as below; the two top runs were stopped
unfinished once the fill had to change, since the top is laid out on the
fill's views.

================ ============== ==============================================
Configuration    Verdict        Misses
================ ============== ==============================================
tlb_bank         SIGNOFF OPEN   power (pending)
tlb_fill         SIGNOFF FAIL   power (pending), die 13,480.7 um2 (goal 13,470)
tlb_bank_a1      SIGNOFF OPEN   power (pending)
tlb_fill_a1      SIGNOFF FAIL   power (pending), die as above, the pin at
                                100.2 ps (pending)
================ ============== ==============================================

The 16 take registers of ``50cb078`` cost the fill 7.8 um2 of cells
(5,578.5 against 5,570.7 um2 by the floorplan's count), and the floorplan,
which sizes the core at 54 % of that area to the nearest site column, took
two more columns: 74.520 um wide against 74.412. The registers only held
``reply_valid`` high in the cycle after the take, which the top ignores.
From ``35ca65e`` the fill keeps its release logic, and the pulse that the
top sends two cycles ahead frees the entry and releases the port in time.
Its routed DEF is then fill-14's, byte for byte, and the global-route gate
and the A1 hold margin of fill-16 went back with it.
