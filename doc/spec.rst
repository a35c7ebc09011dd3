============================
Wooler-TLB specification
============================

1. Design
=========

1.1 Function
------------

Wooler-TLB is the shared second-level TLB of a discrete GPU's memory
management unit. Eight first-level TLBs on the GPC side send it their misses.
Four interleaved banks answer hits, and the fill partition sends the remaining
misses to the page walker and writes the answers into the banks. Every
translation carries the compression-tag (comptag) line address of its page,
computed from the page's comptag offset and a 256-entry allocator table that
software writes over AHB-Lite. Two copies are placed on each GPU, one per die
half.

What is seen at the ports and registers is specified in the Wooler-TLB
interface document, and the ports and cycle contract of the partitions in the
Partition interfaces document. This specification describes the design
behind them. The kit is ASAP7 with the platform's fakeram macros.

1.2 Partitions
--------------

The block is built as a top level with two hardened partitions. They are
listed below with the cell counts of the plan and of the first synthesis at
full size.

============ ================== ================================ ====== ========
Level        Instances          Contents                         Plan   Synth.
============ ================== ================================ ====== ========
wooler_tlb   top                Port queues, X and T stages,     12,000 10,263
                                crossbars, AHB-Lite registers,
                                clock crossing, invalidate
                                sequencer, walker buffers
tlb_bank     u_bank0 to u_bank3 4-way array (7 macros),          23,000 11,435
                                large-page array, valid flops,   each   each
                                PLRU
tlb_fill     u_fill             Miss queue, walk table, PTE      18,000 31,846
                                decode, allocator copies (4
                                macros), comptag adders, refill
                                broadcast, replies
============ ================== ================================ ====== ========

The unique logic comes to about the planned amount, but it is spread
differently. The bank is half its planned size, because its 512 valid
flops and large-page entries take fewer cells than the plan's estimate per
register. The fill is 1.8 times its plan, because every miss-queue entry
and walk record can be written from any of the four banks, and those write
selectors and the 32-entry merge compare take about 12,000 cells. After
placement and repair the block holds about 120,000 cells besides the taps,
against the planned 122,000, and 32 macros.

The bank parameter ``LP_ENTRIES`` (large-page entries per bank) was planned
at 16, to be set from 8 to 24 after the first synthesis so as to bring the
total nearest the plan. It stays at 16, since 24 entries add about 2,100
cells to every bank and move the total further from the plan. Throughput
does not depend on it.

1.3 Data flow
-------------

A request accepted at a client port waits in that port's queue and is steered
by va[17:16] to one of the four banks. Between banks 0 and 2, the X stage picks one
request per cycle for each bank from the eight ports, and a register beside
the bank drives it into the bank and into that bank's allocator copy in the
fill. The bank looks the request up. A hit
leaves the bank as a response word, takes its comptag line from the fill and
crosses the response crossbar to its port.

A miss enters the fill's miss queue. The first miss to a 64 KB granule sends
one walk, and later misses to the granule wait on it. The returned PTE takes a
cycle of the bank that missed, is written into that bank, and answers every
request that waits on it. The answers leave through the fill's reply
registers, one per port, and cross the response crossbar in a cycle that the X
stage keeps free for them.

1.4 Address mapping
-------------------

The word formats are given in the Wooler-TLB interface, section 2, and are
not repeated here. A lookup uses the request's fields as follows.

=================== =========================== ================================
Use                 Bits                        Width
=================== =========================== ================================
Bank                va[17:16]                   2
Set                 va[24:18]                   7 (128 sets)
64 KB tag           {context, va[48:25]}        32
2 MB tag            {context, va[48:21]}        36
Granule (walk key)  {context, va[48:16]}        41
Allocator index     context                     8 (256 entries)
=================== =========================== ================================

A 64 KB page is held in one way of its set in its bank. A 2 MB page spans all
four banks, so its refill writes the large-page array of every bank in the
same cycle. A refill that finds the same 2 MB page already present overwrites
that entry, so no array holds a page twice. A lookup that hits in both arrays
uses the large-page entry. The physical address is formed as in the
Wooler-TLB interface, section 3.2.

The comptag line is computed by the rule of the Wooler-TLB interface, section
3.4, on the hit path and on the walk path alike. The bank stores only the
page's 16-bit offset, never a line. The line is added at stage A from the
allocator entry read for that very request, so a hit returns the line that a
fresh walk would give with the table as it stands.

2. Pipeline
===========

2.1 Stages
----------

A lookup accepted at its client port at the edge that ends cycle 0 passes the
stages below and is answered in cycle 8.

===== ====== ================ ===============================================
Cycle Stage  Level            Work
===== ====== ================ ===============================================
0     P      top, edge strip  Port register at the port's pins takes every
                              transfer that the registered ready allows
1     Q      top, X cluster   Three-entry queue per port, bank decoded from
                              va[17:16], ready from a register
2     X      top, X cluster   Slot owner chosen, round-robin over the ports,
                              queue credit taken, 8:1 mux into the crossbar
                              register of the bank
3     T      top, toward the  Crossbar register drives the bank's input
             bank             register and the fill's allocator address
                              register for that bank
4     B      bank, fill       Bank reads the valid flops, drives SRAM
                              addresses and gated read enables, and writes a
                              refill at the end. Fill addresses the
                              allocator copy.
5     C      bank, fill       Bank takes the SRAM data, compares the four
                              tags and the large-page array, selects the hit
                              way and updates PLRU. Fill registers the
                              allocator entry.
6     A      bank, fill       Bank forms the response word and its fault
                              bit. Fill adds the comptag line. A miss is
                              presented to the miss queue.
7     R      top, edge strip  Response crossbar: a bank hit with its line,
                              or a reserved fill reply, into the port's
                              output register
8                             ``cliP_rsp_valid`` high
===== ====== ================ ===============================================

The P stage is a register at each port's pins: a valid flop, set by a
transfer, and the request word behind a clock gate whose enable is the
client's valid alone, so that the queue's ready, which comes from the X
cluster, stays off the enable of a gate that the clock reaches early. The
word register also loads a word that is offered and not taken, which the
clear valid flop then ignores. The stage has no ready of its own, and the
word crosses to the port queue in the next cycle, a cycle of wire.

The Q stage holds three entries because its ready is a register and a
transfer reaches the queue two edges after the cycle in which the client
made it. Ready for the next cycle is high when the entries held after this
cycle number at most one while ready is high now, or at most two while it
is low. So when ready is high, room is left for the word that the port
register may hold and for one more transfer; when ready has just fallen,
the port register holds at most one word and the queue takes it into its
third entry. With a pop in every cycle one entry stays held and ready stays
high, so a port streams one request per cycle. The entries load through
enables, not clock gates: the queues stand in the crowded X cluster, where
the gated branches of the clock tree came out up to 276 ps later than the X
stage's own registers.

The port queues and the X stage's arbiters and muxes stand together in one
cluster beside banks 0 and 2 (section 9.4), because the grant of every
bank's arbiter pops a port queue in the same cycle. Placed beside each
bank, as first planned, that loop missed by a whole period (-978 ps).
Before the P stage the queues took the
clients' words straight from the pins, so the words and the clock gates'
enables crossed up to 300 um from the north and south edges within the
ports' input budget, and the port queues' gated clock trees spread with the
queues: the first routed top on this RTL missed setup by 165.9 ps from
``cli3_req_valid`` into a queue's clock gate, and its port registers spread
by 85.1 ps (case B3 of the Design review, run top-20). With the P stage the
client's inputs end in registers beside the pins, and the loop closes
within the cluster.

The T stage is the one register stage of the request crossbar. From the
X cluster the paths to the far banks are dominated by about 300 um of
wire after the logic. Without the T stage the routed top missed setup by
150 ps on the paths through the X stage into the banks, and once the fill's
reply valid was registered in the top, the paths to the far banks still
missed by 343 ps at global route. The T stage gives that wire a second
cycle (case B1 of the Design review). Its registers form one group for each
bank and are left to the placer, which puts them between the X stage and
the bank, so that the wire to a far bank is shared between the X and T
cycles. Bound beside their banks, they cost the X cycle 128 ps of setup at
global route (runs top-17 and top-18).

The response crossbar has no such loop. Each port's select and output
register stand in the north or south edge strip at the mouth of the
channel on the port's side of the spine, where the bank's stage-A pins and
the fill's reply pins of that side come out (section 9.4).

The X stage serves one bank slot per cycle. The owner of the slot is chosen
by the priority of section 4.6. A lookup is issued only when a miss-queue
credit is left for it (section 4.1), and a port with a pending reply is held
back for one cycle (section 4.5).

Stage C binds the bank's timing. The macros' read data arrives 218 ps after
the clock edge, or 240 ps with the 10% derate of section 10.1, so with 30 ps
of setup uncertainty about 673 ps of the 943 ps period remain for the tag
compare, the large-page compare, the one-hot way select and the setup of
the stage registers. Work that can wait,
such as forming the physical address and the fault bit, is done at stage A.
The 218 ps figure comes from the platform's abstract macro model, which has
one flat value for every corner, so stage-C margins are estimates.

2.2 Latency and throughput
--------------------------

Hit latency is 8 cycles against the requirement of at most 8. The design
started at 6 cycles with two spare cycles as the physical-design reserve.
One is spent on the request crossbar's T stage (case B1), the other on the
port registers' P stage (case B3), so the response crossbar has no register
stage of its own and no stage may be added anywhere.

Each bank takes one lookup per cycle, so the block answers four lookups per
cycle when requests spread over the banks. The workload run of the testbench
offers eight valid ports in every cycle, two streaming to each bank, all
hitting, and must measure at least 4,000 lookups per 1,000 cycles (Wooler-TLB
interface, section 7). No bank pipeline ever stalls, so every lost lookup in
that figure is a lost X-stage issue.

3. Memories
===========

3.1 Macros
----------

The 32 macros are listed below. Each sits behind a wrapper of the project, and
each has a behavioural model written for the project, because the platform's
models are stubs or have other ports.

==================== ======================= ===== ==============================
Use                  Macro                   Count Organisation
==================== ======================= ===== ==============================
Bank tags            fakeregfile_128x64      2 per Two 32-bit tags per word,
                     (1R1W, write mask)      bank  ways 0 and 1 in the first,
                                                   2 and 3 in the second. The
                                                   mask selects the way.
Bank data            fakeram7_128x64         4 per One way per macro: ppn[30:0],
                     (single port)           bank  kind, perm, PTE fault (43 of
                                                   64 bits)
Bank comptag offsets fakeregfile_128x64      1 per Four 16-bit offsets per word.
                                             bank  The mask selects the way.
Allocator copies     fakeram7_256x32         4 in  One copy per bank, all four
                     (single port)           fill  written at one edge
==================== ======================= ===== ==============================

A refill of a 64 KB page writes the tag, data and offset macros of its way and
the way's valid flop at one clock edge, at the end of its B stage. No lookup
is in stage B of that bank in that cycle, because the refill owns the slot.
Every later lookup therefore sees the whole entry and every earlier one sees
none of it, so an entry is never visible half-written.

A 2 MB entry holds the same fields in the flops of the large-page array.

3.2 Valid bits and read enables
-------------------------------

The valid bits are held in flops, four per set and 512 per bank, and not in
the macros. They are read at stage B and gate the read enables of the same
cycle.

============================ ===============================================
Macro                        Read enable at stage B
============================ ===============================================
Data macro of way w          valid[set][w]
Tag macros (both)            Any way of the set valid
Offset macro                 Any way of the set valid
============================ ===============================================

An invalid entry therefore takes no part in the compare and costs no SRAM
read. This is the technique of the reference paper on low-power TLB circuits,
section "Limiting CAM power", in which the valid bit of each entry keeps the
entry's match line from being precharged. The other technique of that paper,
section "Limiting RF and output power", skips the data read when a lookup
hits the same entry as the one before it. It is not used, because the read
enables are driven at stage B before the hit way is known, and a comparison
with the previous lookup of the bank would lengthen that path.

A single-port data macro keeps its last output when it is not read. The way
select at stage C is therefore qualified by the valid bits registered at
stage B, never by the macro outputs alone. Holding the valid bits in flops
also lets invalidate-all clear every entry in one cycle.

3.3 Macro clocks
----------------

Each macro port is clocked only in the cycles that use it. The RAM wrappers
put a clock gate (the project's wrapper on ``ICGx1_ASAP7_75t_R``, test enable
``scan_en``) before each macro clock pin, enabled by that port's own enable:

============================ ===============================================
Clock pin                    Gate enable
============================ ===============================================
Data macro ``clk``           Chip enable: read of a valid way, or refill
Tag and offset ``rclk``      Read enable (section 3.2)
Tag and offset ``wclk``      Write enable of a refill
Allocator copy ``clk``       Chip enable, a register of the fill
============================ ===============================================

A macro whose clock stops keeps its contents and its output, as it does when
its enable is low, so the gates change no function. In shift mode
``scan_en`` opens every gate.

An ``ICGx1`` would drive a macro clock pin's 25 fF with about 184 ps of delay
and 357 ps of transition at SS, against the 80 ps limit on clock nets. Each
gate therefore drives a ``BUFx12f`` beside the macro's clock pin, with the
gate next to it, and the gate joins the free-running tree where the
registers' leaf buffers join it, with a repeater halfway when that net passes
more than 20 um away. The enable paths end at the gate, which is clocked
about one leaf buffer before the registers; the macro pins are clocked after
them. After the tree, at SS, the bank's ten macro clock pins arrive 37 to
76 ps after the mean of its registers and the fill's four 39 to 63 ps after
(bank-9, fill-22). The bank's macro enables keep at least 63.2 ps of setup at
their gates and its paths from the macro outputs 84.2 ps (the flow's
extraction, bank-9).
Until the tree is built the clocks are ideal, so the constraints give the
macro clock pins 60 ps of latency, the difference measured after the tree,
and the tree script removes it once the clocks are propagated.

4. Misses and refills
=====================

4.1 Miss queue and credits
--------------------------

The miss queue has 32 entries in one pool shared by the four banks. Every
request that waits for a walk holds one entry. To make sure that a miss always
finds a free entry, the X stage reserves one for every lookup that it issues,
through a single credit count in the top. The count starts at 32 after a core
reset, falls by one for every lookup issued, and rises by one for every hit
reported at stage C and for every reply taken by the response crossbar.

A lookup holds its credit from its X cycle until its hit is seen, four
cycles later, and the credit can be taken again in that cycle. With four
banks, lookups in flight hold at most 16 credits, so hits run at the full
rate while up to 16 misses wait, and issue stops only when the pool is
exhausted. No bank pipeline ever stalls.

In one cycle the banks take their credits in bank order. Bank b issues a
lookup when a credit is left for it after the lower-numbered banks that want
one in the same cycle have taken theirs. A rule that kept a credit for every
lower bank, whether it wanted one or not, would hold a request to bank 2 or
3 at the X stage with the queue nearly full until some walk returned,
although a walk record was free (case B2 of the Design review). The compares
of the free count against 0 to 3 are made from registers. The hits seen in
the cycle come from the banks' output registers and shift the compares early
in the cycle (with h hits, more than j credits are free when h exceeds j or
more than j - h were free before them), and only the count of lower banks
that want a credit selects among the results late in the cycle.

4.2 Merge rule and merge window
-------------------------------

The first miss to a granule {context, va[48:16]} opens a walk. A later miss to
the same granule merges with it and waits for the same PTE. Misses of
different banks always differ in va[17:16], so each queue entry compares its
41-bit key only with the miss of its own bank, one miss per bank per cycle.
Two misses to one granule in consecutive cycles must merge too.

A walk stays open for merging until every lookup that entered stage B before
its refill slot has reached the queue. This settles the late-miss case. A
lookup that entered stage B before the refill was written may still miss on
the granule after the refill, and without the window it would send a second
walk, whose refill would put the same 64 KB page into a second way of the
set. The hit-way select would then mix two entries. With the window, such a
miss waits on the open walk and is answered from its PTE, so no second walk is
sent for a granule while a refill of it is in flight (case S1 of the Design
review).

In the cycle contract, the refill owns the bank slot in its X cycle x. The
fill drives it on the refill broadcast in x+1, the bank loads it at the end
of x+1 beside the lookups of the same slot, and it is written at the end of
x+2, the refill's own stage B. The last lookup that can miss without seeing
it is in stage B in cycle x+1 (X in x-1) and presents its miss to the queue
in cycle x+3. The walk therefore stays open for merging through cycle x+3. A
lookup in stage B in cycle x+3 or later reads the new valid flop and the new
tag word and hits. The fill keeps the window open through x+4. The extra
cycle is margin: no miss of the granule can reach the queue in it, since
bank b's slot in cycle x belongs to the fill. The fill compares a miss with
the open walks in the cycle after the bank presents it, so it closes the
walk at the end of x+5, when its reply record is written.

A 2 MB refill is written into every bank, but the misses of the other banks
are on other granules and open walks of their own (section 12). The
same-tag overwrite keeps one copy of the page in each large-page array.

A poisoned walk (section 5.1) writes nothing, so a miss after its window
opens a new walk. This is the only case in which two walks for one granule
can be outstanding together.

4.3 Walk table and walker link
------------------------------

A walk is identified by a 5-bit walk ID. Every outstanding walk has at least
one waiting request, which holds a queue entry, so at most 32 walks are
outstanding and an ID is always free when a walk opens. New walks are sent
oldest first. The walk request carries the granule, the context, the access
type of the first request that missed and the walk ID. The walker may use the
access type, but the PTE's fault bit must not depend on it (section 4.5).

The fill passes walk requests to a four-entry buffer in the top under four
credits, and the top drives ``wlk_req_valid`` and its data from registers until
``wlk_req_ready``. PTEs enter a two-entry skid buffer behind the registered
``wlk_pte_ready`` and pass to the fill's four-entry PTE input buffer under four
credits. The walker may return PTEs in any order. A PTE whose walk ID has no
outstanding walk is dropped and counted in an 8-bit count that wraps, which
software reads as DROPPED.

4.4 Refill
----------

A decoded PTE takes the slot of the bank that missed for one cycle, because
its reply needs that bank's allocator copy. Only the allocator zeroing and
allocator writes take precedence. In that slot the fill drives one of the
following.

============== ===============================================================
Page           Action in the slot
============== ===============================================================
64 KB          ``rf_valid`` for the bank. The set's first invalid way is
               written, else the PLRU victim, and the way becomes most
               recently used.
2 MB           ``rf_lp_valid``. The large-page arrays of all four banks are
               written at one edge. An entry that holds the same tag is
               overwritten, else the first invalid entry, else a round-robin
               victim. The other banks need no slot for this, because the
               large-page array has no SRAM port.
Poisoned walk  Neither. The slot only reads the allocator copy for the reply.
============== ===============================================================

A PTE with the fault bit set is written like any other, so later hits see the
same PTE fault bit.

4.5 Replies and the fault bit
-----------------------------

Every request that waits on an answered walk gets its own reply on its own
port: the full response word, with its own client tag, the comptag line
computed from the allocator entry read in the walk's slot, and its own fault
bit. The fill offers each port one reply at a time, the oldest answered
request of the port first.

The PTE's fault bit does not depend on the access type. The response's fault
bit is computed for every request from its own access type::

    fault = pte_fault | ((access & ~perm) != 0)

The bank computes it at stage A for a hit, from the stored PTE fault bit and
permissions. The fill computes it for every waiter of a walk reply. Two
requests that wait on one walk can therefore get different fault bits, and a
later hit computes its fault from its own access type. This settles case S2
of the Design review, in which a fault bit fixed by the first requester's
access type would have been returned to every requester.

Bank hits have a fixed latency at the response crossbar, and a miss reply
must not wait on them without bound. The fill's reply valid crosses the die,
so the top registers it before the X stage. When the registered reply valid
of port P is high and no R slot of port P is reserved yet, the X stage issues
nothing from port P for one cycle. Port P's R slot five cycles later is then
free, and the top takes the reply in it. The top tells the fill of the take
two cycles ahead, so the fill drops the taken reply's valid in the cycle of
the take and presents the next reply from the second cycle after it. The top
ignores its registered copy of the valid in the two cycles after a take and
makes no new reservation in them. The resulting bound on reply wait is given
in the Wooler-TLB interface, section 5.

4.6 Bank-cycle priority
-----------------------

Every bank cycle is given to one user, in the order of priority below.

======== =================================== ==================================
Priority User                                Banks taken
======== =================================== ==================================
1        Allocator zeroing after a core      All four, so that the four copies
         reset, then an allocator write      change together
2        Refill or walk reply                The bank that missed
3        Invalidate step                     The bank of the step
4        Lookup                              The bank of the request
======== =================================== ==================================

Refills and walk replies take one slot per walk, and at most 32 walks are
outstanding, so they delay a bank's lookups by a bounded number of cycles.
An invalidate by context takes 128 slots of every bank, and lookups to a bank
wait while its steps run.

5. Commands
===========

5.1 Invalidates and poisoning
-----------------------------

The invalidate sequencer in the top takes three commands from AHB-Lite
(Wooler-TLB interface, section 4.1). It sends the fill a one-cycle accept
pulse, then issues its steps into bank slots no earlier than two cycles after
the pulse, so that every refill already driven by the fill is written before
the first step. A refill driven on the broadcast by the end of the pulse
cycle a is written at the end of a+1 at the latest. A step issued at X in
a+2 passes the T stage in a+3 and acts in stage B in a+4, three cycles after
that write. A walk whose slot is taken in cycle a would drive its refill in
a+1, so it is poisoned, and the fill drives neither refill valid for it.

============ ==================================================================
Command      Steps
============ ==================================================================
All          One step per bank. Every valid flop and every large-page entry
             is cleared at the end of stage B.
Context      128 steps per bank, the banks in parallel, each stepping when its
             slot is free. A step reads the tags of one set at stage B,
             compares their context at stage C and clears the matching ways
             at the end of C. Large-page entries of the context are cleared
             at the end of B.
Page         One step with the set in bank va[17:16], which clears all four
             ways of set va[24:18], and one large-page step in every bank,
             which clears the entries tagged {context, va[48:21]}
============ ==================================================================

When a clear and a refill meet on one entry at one edge, the clear wins and
the entry is left invalid.

When an invalidate is accepted, every walk whose refill has not yet been
driven on the refill broadcast is poisoned. This covers a walk whose PTE is
still at the walker and a PTE that is already in the fill's input buffer,
decode or broadcast registers. A poisoned walk still answers every request
that waits on it, and is never written into a bank. The invalidate is reported
complete when its last step is done, every poisoned walk has been answered in
full, and every lookup that was in the pipeline at the last step has left it.
A lookup issued at X in the cycle of the last step presents a miss to the
queue four cycles later and a hit at its port six cycles later, so the
sequencer waits six cycles after the last step.
The fill's poison-busy signal is valid from the third cycle after the accept
pulse, and the sequencer ignores it before then.

5.2 Allocator writes and zeroing
--------------------------------

An allocator write takes every bank slot for one cycle and writes the four
copies at the end of the second cycle after it, at one edge. That is the
edge at which the slot's own lookups would read the copies, two cycles after
X. No lookup and no walk reply reads a copy at that edge, because none owns
the slot. Every
response therefore uses the entry wholly from before or wholly from after the
write, and the four copies never differ.

After a core reset the fill writes zero to all 256 entries of the four copies
in the same way, one entry per cycle, with the highest priority. It raises
its ready output only when the zeroing is done. Until then no client port is
ready, and the AHB-Lite command path counts the core as in reset, so that a
write cannot land and then be overwritten by the zeroing. With the reset
synchronizer and the distribution register, the zeroing ends within the 300
core cycles that the Wooler-TLB interface allows in section 6.

6. Resets
=========

6.1 Reset scheme
----------------

Each reset acts on its own domain only. Both are synchronized inside the
block by two registers of their own clock. Control state has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. The synchronized
core reset is sent to every partition from a register, so the ``rst_n``
input of a partition is synchronous to ``clk``. Wide data registers that are
always written before they are read need no reset. The held command word of
the crossing must have none (section 7.2).

6.2 Core reset alone
--------------------

``rst_n`` is the MMU's core reset, shared with the walker and the L1 TLBs,
because requests and walks accepted before it are never answered. While it is
in effect, no client port is ready, ``wlk_pte_ready`` is low, and every valid
output is low. Every TLB entry becomes invalid, the miss queue and walk table
empty, and the credit counts return to their starting values. After it, the
allocator table is zeroed before any port is ready (section 5.2).

The fabric side keeps its registers and stays accessible. An access to a core
register (CMD or DROPPED) gets an ERROR response until the core is ready
again. A command that was busy is abandoned and the handshake returns to idle
(section 7.2).

6.3 Fabric reset alone
----------------------

While ``hresetn`` is in effect, lookups, walks and replies go on. The fabric
registers return to their reset values. A command written shortly before
the reset may be dropped. One written earlier is carried out in full, and
only its completion is not reported. The held command word keeps its value,
so a command that the core is capturing is never changed under it.

The figures seen at the ports for both resets, such as when ready rises,
when STATUS.core_ready falls and how early a command must be written to
outlast a fabric reset, are given in the Wooler-TLB interface, section 6.

7. Clocks and crossings
=======================

7.1 Clocks
----------

The block has two clocks, and scan shift uses both at a lower frequency.

======= ============= ============= ===========================================
Clock   Functional    Shift         Domain
======= ============= ============= ===========================================
clk     1.06 GHz      100 MHz       Every partition and the top's core logic
        (0.943 ns)    (10 ns)
hclk    400 MHz       100 MHz       AHB-Lite registers and the fabric side of
        (2.5 ns)      (10 ns)       the crossing, in the top's east strip
======= ============= ============= ===========================================

The two clocks are asynchronous, and only the top has ``hclk``. Neither is
divided from the other, and no port is timed to a generated clock.

7.2 Command crossing
--------------------

A command crosses from ``hclk`` to ``clk`` as a held word qualified by a
synchronized request, and the core answers with a synchronized acknowledge.
The handshake has four phases:

1. On a CMD write that starts a command, the fabric loads the held word
   (opcode, context, va[48:16] and allocator data) and raises the request.
2. The core sees the request through a two-register synchronizer, captures
   the word, runs the command and raises the acknowledge when the command is
   complete.
3. The fabric sees the acknowledge through its synchronizer and drops the
   request.
4. The core sees the request low and drops the acknowledge.

The held word has no reset and is loaded only while the handshake is idle,
that is, with the request low and the synchronized acknowledge low. A fabric
reset therefore cannot change it while the core captures it. STATUS.busy rises
with the CMD write and falls when the handshake is idle again, which is after
the command is complete. A CMD write while busy gets an ERROR response.

Each side also receives the other domain's reset through a two-register
synchronizer, and treats the other side as idle while it sees that reset. The
fabric side takes ``rst_n`` from the pin rather than from the core's
synchronized reset, so that STATUS.core_ready falls within the bound of the
Wooler-TLB interface, section 6. Either reset, in either order, leaves the
handshake idle on both sides.

The word's paths to the core's capture register must be shorter than the
request's passage through the synchronizer. They are therefore bounded by a
maximum delay below one ``clk`` period, measured without clock latency, and
carry no hold check.

7.3 Crossings
-------------

The table below lists every signal that crosses between the clock domains,
with its scheme. Every other input is synchronous to its clock.

=================== ========== ========== =====================================
Signal              From       To         Scheme
=================== ========== ========== =====================================
``rst_n``           pin        clk, hclk  Reset synchronizer in each domain
``hresetn``         pin        hclk, clk  Reset synchronizer in each domain
Command request     hclk       clk        Two-register synchronizer
Held command word   hclk       clk        Qualified by the synchronized request
Acknowledge         clk        hclk       Two-register synchronizer
Core ready          clk        hclk       Two-register synchronizer
Dropped-PTE count   clk        hclk       Gray code, one synchronizer per bit
=================== ========== ========== =====================================

The dropped-PTE count advances by at most one in a core cycle, since at most
one PTE is taken per cycle, and it is held in Gray code in the core. The
fabric can therefore see at most one bit in transition and always reads the
old or the new value, provided the skew between the bits stays below one
``clk`` period. That skew is bounded by the same kind of maximum delay as the
held word. The fabric converts the count to binary for DROPPED.

8. Test
=======

The design is fully scanned. Every register is on a scan chain except the
synchronizer flops, which stay off the chains to keep their settling time
free of a scan mux. Every level has its own chains, connected to ports of
that level and then of the top, and no chain mixes ``clk`` and ``hclk``.

The chains of each level and their lengths after stitching are given below.

========== ======================== ====== ================== ==============
Level      Chains                   Clock  Top chains         Flops a chain
========== ======================== ====== ================== ==============
tlb_bank   4 per instance           clk    0 to 15, bank 0    726 or 727
                                           first
tlb_fill   4                        clk    16 to 19           about 1,870
wooler_tlb 4 core-clock chains      clk    20 to 23           642 or 643
wooler_tlb 1 fabric-clock chain     hclk   24                 143
========== ======================== ====== ================== ==============

Scan flops replace the plain flops after the floorplan, and chains are
stitched by location after a first global placement. ``scan_en`` is high in
shift mode and low in functional mode, and reaches every clock gate and
partition through a buffer tree. The chains of a level are balanced within
that level only, because each connects to ports of its own level. The fill,
which has more than twice the registers of the plan, therefore sets the
load time: about 1,870 shifts at 100 MHz, or 19 us.

Clock gating is used throughout. Every clock gate is an ``ICGx1_ASAP7_75t_R``
behind the project's wrapper, with ``scan_en`` on its test enable, so the
gated clocks run in shift mode.

9. Floorplan and power
======================

9.1 Arrangement
---------------

The fill is a vertical spine in the middle of the die, and the banks are
placed on both sides of it, mirrored, so that every bank's interface edge
faces the spine. Banks 0 and 2 stand west of the spine and banks 1 and 3
east, with a 12 um channel between the two banks of each side and between
each bank and the spine. The top's own logic stands in strips along each
edge and in the channels. The die is held near 1.6:1.

The sizes were first derived from the plan's cell counts (section 9.2). The
partitions and the top are now sized from the synthesized netlists
(sections 9.3 and 9.4), at the same utilizations, channels and aspect.

9.2 Starting estimate
---------------------

The first sizes count every register as a scan flop (SDFHx1, 0.3645 um2) and
every other cell at 0.085 um2. A flat 0.10 um2 per cell would leave less than
the smallest usable gate for the logic once the scan flops are counted, and
would undersize both partitions. The macro areas are those of the
platform's abstracts: 361.2 um2 for a fakeram7_128x64 (16.72 by 21.6 um),
280.9 um2 for a fakeregfile_128x64 (8.36 by 33.6 um) and 351.1 um2 for a
fakeram7_256x32 (8.36 by 42.0 um). Utilization is standard cells plus macros
over the core area. The estimate for each partition is given below.

============================ =============== ===============
Item                         Bank            Fill
============================ =============== ===============
Cells                        23,000          18,000
Registers                    2,820           3,070
Register area                1,028 um2       1,119 um2
Other cells                  20,180          14,930
Other cell area              1,715 um2       1,269 um2
Cell area                    2,743 um2       2,388 um2
Macros                       7               4
Macro area                   2,287 um2       1,404 um2
Starting utilization         52%             54%
Core area                    9,674 um2       7,023 um2
Outline                      116 x 83.5 um   40 x 179 um
============================ =============== ===============

The die height is two bank heights, one channel and two strips, and the die
width is two bank widths, the spine, two channels and two strips. With 10 um
strips, the spine taken as 40 um wide, a bank area of 9,674 um2 and a ratio
of 1.6:1, the bank height h satisfies (1.6 h - 16.4) h = 9,674, which gives
h = 83 um and a width of 116.5 um, rounded to 116 by 83.5 um. The spine
spans the die height between the strips, 199 - 2 x 10 = 179 um, and the
fill's core area then needs a width of 39.2 um, rounded to 40 um.

============================= ===========================================
Dimension                     Sum
============================= ===========================================
Width                         10 + 116 + 12 + 40 + 12 + 116 + 10 = 316 um
Height                        10 + 83.5 + 12 + 83.5 + 10 = 199 um
Ratio                         1.59 : 1
============================= ===========================================

9.3 Partitions from synthesis
-----------------------------

The floorplan step takes the cell area of each synthesized netlist, with
every flop counted as the scan flop that replaces it, adds the macros and
divides by the starting utilization. Cores are built on the 0.27 um rows and
0.054 um sites, with a 1.08 um margin to the die edge. The bank's height is
chosen so that a top with 10 um strips, and with its fill sized in the same
way to span two banks and the channel between them, comes to 1.6:1. The fill's height
follows from the bank's, and its width from its area. Each core width is
rounded to the nearest site, so that the utilization stays within half a
site column of its target. The results are given
below.

============================ ================= =================
Item                         Bank              Fill
============================ ================= =================
Standard-cell area           1,936 um2         5,534 um2
Macro area                   2,287 um2         1,404 um2
Starting utilization         52.0%             54.0%
Core                         98.604 x 82.35 um 72.252 x 178.74 um
Die                          100.764 x 84.51   74.412 x 180.9
                             um                um
Utilization after layout     56.7%             64.4%
============================ ================= =================

The fill grew from 40 to 74.4 um wide because its standard-cell area is 2.3
times the estimate. Its miss-queue entries and walk records can each be
written from any of the four banks, and those write selectors and the merge
compare were not in the plan's count (section 1.2). The bank shrank from
116 to 100.8 um wide, because its 512 valid flops and large-page entries
take fewer cells than the plan's estimate per register, and its cell area
is 1,936 um2 against the 2,743 um2 estimated. Its height stays close to the
estimate, since the aspect of the top sets it.

In each bank the four data macros stand in pairs along the north and south
edges, each pair facing across a 10 um pin channel, and the tag pair and the
offset macro beside them on the spine side. The pin channels open onto the
middle of the bank, where the compare logic stands.

9.4 Top
-------

The top's north and south strips are 24 um wide. With the partitions'
routed views, whose middle M6 band over the fill is closed as the fill uses
it, global routing of the top overflowed by 51,866 tracks, mostly on M2 and
M4 in the north strip above the fill, where the fill's reply pins leave its
north edge, and in the M6 bands over the fill. Widening the north and south
strips from 10 to 16 um cut the share of the strips and the fill in the
overflow from 66% to 38%. Once the port registers (stage P) joined the
response regions in the strips, 16 um overflowed again, and at 24 um the
strips' share of the overflow fell from 47% to 9% (runs top-24 and top-28).
The west and east strips were first kept at about 21.7 um, which made
the die 1.50:1. They are now two pitches of the top's power grid wider
(10.8 um), so that the partitions keep their places against its straps
and the die comes to 364.986 by 229.230 um (83,666 um2), 1.59:1, inside
the band of 1.6:1 within 3% (1.55 to 1.65) that the placed-design check
holds. Positions snap to the rows and sites, so all three channels are
11.88 um.

============================= ===================================================
Dimension                     Sum
============================= ===================================================
Width                         32.508 + 100.764 + 11.880 + 74.412 + 11.880
                              + 100.764 + 32.778 = 364.986 um
Height                        23.760 + 84.510 + 11.880 + 84.510 + 24.570
                              = 229.230 um
Ratio                         1.59 : 1
============================= ===================================================

The partitions are placed as follows, with the origin of each at its lower
left corner.

========== ===================== ===========
Instance   Origin (um)           Orientation
========== ===================== ===========
u_bank0    (32.508, 120.150)     R0
u_bank1    (231.444, 120.150)    MY
u_bank2    (32.508, 23.760)      MX
u_bank3    (231.444, 23.760)     R180
u_fill     (145.152, 23.760)     R0
========== ===================== ===========

The strips and channels hold 34,864 um2, of which the top's own cells take
2,712 um2 (7.8%) at the floorplan, counting every register as a scan flop.
The request crossbar, that is the port queues and the X stage, is bound to
one placement region: the channel between banks 0 and 2 with the west
strip beside it, and 30 um up and down the west channel from the crossing.
Bound 60 um up and down the west channel instead, its 8,400 cells and the
words from the north and south port registers overflowed that channel on
M3 and M5; along the channel between the banks, those words come down over
the banks on M7. Its T registers are left free and stand between the
cluster and each bank (section 2.1). Each port's request register (stage
P), response select, output register and the response block's own
registers stand in the north or south strip within 36 um of the mouth of
the channel on the port's side of the spine, bound there by placement
regions. The channels keep the vertical runs. Every constant output has a
tie cell of its own beside its pin.

9.5 Macros and pins
-------------------

Every macro has its pins on one vertical edge, on M4. Each macro is placed
with that edge facing the logic that uses it, never toward the die edge or
toward another macro's back. The allocator copies sit at the spine's west
and east edges, each centred on its bank.

Client ports 0 to 3 run west to east along the north edge and ports 4 to 7
along the south edge, each port's request and response pins together in one
slot over the partitions' span. The walker link enters on the west edge
south of the X cluster's strip, beside its own placement region, and runs
to the fill; the core clock, its reset and the west scan ports stand in the
middle of the west edge. AHB-Lite enters on
the east edge, beside the fabric-clock logic in the east strip. The scan chains of banks 1 and 3
and the fabric's chain leave on the east edge, the others on the west, each
beside its flops. Partition pins are placed on the edge that faces their
peer.

9.6 Routing layers and the crossbar reserve
-------------------------------------------

Partitions route M1 to M6, and the top routes up to M7. Each bank leaves
a third of its height free on M6, in three horizontal bands of 9.39 um
(28.2 um of 84.51), for the top's buses that cross it. The fill continues
the banks' bands across the spine, widened to half of each slice of its
height, and adds a 4 um band beside the channel between the banks, 88.4 um
of 180.9 in all. With a third, as in the banks, the bands over the fill
held fewer tracks than the signals that cross the spine, and the refill
bus and the crossbar words wove between them on M7, up to 216 um for 80 um
across (run top-41). M7 runs vertically, so a signal that crosses the spine from
east to west takes an M6 band or an edge strip.

The floorplan step counts the crossbar signals that cross the spine as the
plan places the crossbars: in each direction, the request words with their
valids of the four ports on the far side (73 bits each) and the stage-A
words with port and valid of the two banks on the near side (100 bits
each), 984 signals in all. The supply of horizontal tracks is listed below,
with the M6 pitch of 0.064 um and the M4 pitch of 0.048 um.

================================== ============ ===========================
Route                              Tracks       Note
================================== ============ ===========================
M6 bands over the fill             1,382        88.4 um
M4 and M6 in the north strip       875          24 um of each layer
M4 and M6 in the south strip       875          24 um of each layer
Total                              3,132        31% used by 984 signals
================================== ============ ===========================

The plan's estimate was about 920 signals against 1,613 tracks with 10 um
strips. The bands over the fill alone are short of the demand, so the buses
also use the edge strips. With the request crossbar clustered in the west
channel the crossing differs from the count: the request words of ports 2,
3, 6 and 7 (288 bits) cross westward and the lookup words of banks 1 and 3
(152 bits) cross back, while on the response side only the stage-A words
of the far pair of banks cross, once for all four ports of a side. The
top's global-route overflow is the check on both.

9.7 Power grid
--------------

The top carries power on M8 and M9 from bump points on a regular pitch, with
vias down to the partitions. The partitions keep their straps at or below M6,
where their supply pins stand. The supplies are VDD and VSS.

Static IR drop is limited to 3% per rail in all. The drops of the levels add,
so the limit is shared as 2% for the top grid and 1% inside each partition.
For IR, every 128x64 macro counts 2.0 mW and every 256x32 macro 1.2 mW, which
gives 14.0 mW of macro power per bank, 4.8 mW in the fill and 60.8 mW for the
block.

9.8 Power under the workload
----------------------------

The power goals are 32.0 mW for a bank, 18.5 mW for the fill and 150.0 mW
for the block, each under the testbench's workload run at the clock's
period. A macro draws its clock pin's internal power at every edge that
reaches it, whether its enable is high or not, so with free-running macro
clocks the bank's seven macros drew 43.4 of its 45.6 mW. The valid bits
(section 3.2) keep the read enables low for invalid ways, and the macro
clock gates (section 3.3) stop the clock of every port in the cycles in
which its enable is low, so a macro draws power only in the cycles that
read or write it.

The table gives the power that sign-off reads at TT under the workload, in
the run at ``3a76fcf``.

============ ========== ============ ==========
Level        Total      Macros       Goal
============ ========== ============ ==========
tlb_bank     21.8 mW    19.8 mW      32.0 mW
tlb_fill     16.6 mW    13.4 mW      18.5 mW
wooler_tlb   118.3 mW   103.8 mW     150.0 mW
============ ========== ============ ==========

10. Timing budgets
==================

10.1 Clocks and limits
----------------------

The design is timed at the SS corner (0.63 V, 100 C) for setup and at SS and
FF for hold, with 5% on-chip variation and extracted parasitics. The limits
below hold at every level.

============================== ============= =============
Limit                          A0            A1
============================== ============= =============
clk period                     943 ps        943 ps
hclk period                    2,500 ps      2,500 ps
Shift period, both clocks      10 ns         10 ns
Setup uncertainty              30 ps         30 ps
Hold uncertainty               5 ps          10 ps
Max transition, data nets      150 ps        100 ps
Max transition, clock nets     80 ps         80 ps
SLVT cells                     at most 28%   at most 28%
Hold buffers, share of area    below 10%     below 10%
============================== ============= =============

The clock-net limit holds at the SS corner on every pin of every clock net:
register and clock-gate pins, tree buffers, macro clock pins and, at the top,
the partitions' clock pins. Sign-off's clock slew check judges register clock
pins at the typical corner, so the project's own clock-transition check
measures this limit at every level and in both revisions.

The macros have a timing view at the typical corner only, and it is used at
every corner. Their cells are therefore derated by 10% instead of 5%, and
every slack on a path into or out of a macro, stage C above all, is an
estimate until the macros have corner views.

10.2 Block port budgets
-----------------------

Each port group gives a share of its clock period to the logic outside the
block, counted from the mean clock arrival. Each input is driven by a
``BUFx4f_ASAP7_75t_L`` and each output drives 8 fF.

============ ========= =============== ===================== =================
Ports        Clock     Outside share   Outside               Inside
============ ========= =============== ===================== =================
cli*         clk       50%             471.5 ps              471.5 ps
wlk_*        clk       40%             377.2 ps              565.8 ps
ahb_*        hclk      45%             1,125 ps              1,375 ps
scan_*       shift     40%             4,000 ps              6,000 ps
============ ========= =============== ===================== =================

The mean clock arrival is taken over the top's own registers, which are the
registers that the top's sign-off averages while the partitions are timing
views. The flat timing of the whole hierarchy counts the budgets from the
same registers, so its port paths see the same reference as sign-off.

The minimum input and output delays are zero, and the inside share still
pays the setup uncertainty. The GPCs are far away and take half the period.
The block can give it because every client and walker input is registered
near its pin and every client and walker output comes from a register.

10.3 Partition port budgets
---------------------------

Every partition input is registered within a few cells of its pin, and every
partition output is driven by a register. A path between partitions therefore
starts at a clock-to-output and a buffer inside one partition, ends after a
few cells and a setup time inside the other, and leaves most of the period to
the top's wire and the crossbar register. Each partition keeps a quarter of
the period for its register and pin cells, and three quarters are given to
the outside. The shares are counted from the mean clock arrival inside the
partition, the minimum delays are zero, and each port is driven by a
``BUFx4f_ASAP7_75t_L`` and drives 8 fF, as at the block's ports. The budgets
are given below in percent of the 943 ps period.

========= ======================================= ======= ========= =========
Partition Ports                                   Outside Outside   Inside
========= ======================================= ======= ========= =========
tlb_bank  ``lk_*``, ``inv_*``, ``rf_*`` in        75%     707.3 ps  235.8 ps
tlb_bank  ``a_*``, ``c_*`` out                    75%     707.3 ps  235.8 ps
tlb_fill  ``c_*`` in                              35%     330.1 ps  613.0 ps
tlb_fill  Other inputs, every output but scan     75%     707.3 ps  235.8 ps
both      ``rst_n`` in                            50%     471.5 ps  471.5 ps
both      ``scan_en``, ``scan_in``, ``scan_out``  50%     471.5 ps  471.5 ps
========= ======================================= ======= ========= =========

The inside share still pays the 30 ps setup uncertainty. The fill drives
its refill broadcast twice, from one register: ``rf_west_*`` on its west edge
for banks 0 and 2, and ``rf_east_*`` on its east edge for banks 1 and 3. A
single copy on the east edge had to cross the fill at the top, where no
buffer can stand, and wove between the M6 bands for up to 219 um, which left
nine of its nets between 102 and 141 ps at the slow corner against A1's
100 ps (top-43). Each copy drives 30 fF instead of 8 fF, about 100 um of
wire down a channel and two buffers, since a driver sized for 8 fF left such
a net at 220.7 ps. The reasons for the budget figures are these.

- Lookups, invalidate steps and refills enter a bank from the request
  crossbar's T register or the fill's refill register, both within a channel
  of the bank, and the fill's other inputs come from registers of the top.
  Their wire and buffers take the outside 75%.
- ``rst_n`` leaves the top's distribution register and fans out to every
  register of the partition, so the reset tree inside keeps half the period.
- A scan port joins a port of the block, which gives 40% to the outside of
  the block (section 10.2), and the top's wire to it takes 10% more.

One data path crosses the top without a register of the top. The fill's
comptag adder takes the bank's stage-C register (``c_size``, ``c_compr``,
``c_ofs`` and va[20:16] of ``c_req``), crosses the channel to the spine and
ends in the fill's stage-A line register. Its period is split three ways.
The bank's clock-to-output and output buffer take 25% (235.8 ps), the same
share as its other outputs. The wire across the 12 um channel takes 10%
(94.3 ps). The fill keeps 65% (613.0 ps) for the 24-bit addition, the line
select into ``a_line`` and setup. The bank's ``c_*`` outputs therefore give
75% to the outside and the fill's ``c_*`` inputs 35%.

The X stage's paths from the fill (``slot_take`` and ``alloc_take``) start
at a fill register and end at the T register in the top. The fill's
``reply_valid`` is registered in the top before it reaches the X stage.
Every bank input then starts at a T register beside the bank, so no path
from one partition to another runs through the X stage's logic.

The same budgets stand in each partition's functional and shift constraints
and in its sign-off configuration, each with its reason. They are derived
from this rule and the cycle contract of the Partition interfaces document,
never from measured arrivals.

11. Revisions
=============

Two revisions are delivered from one RTL. A0 is signed off on the base
figures of section 10. A1 raises the hold uncertainty to 10 ps and tightens
the data transition limit to 100 ps, after the A0 correlation of low-voltage
hold and the aging review.

A1 is an ECO script on each routed A0 database, run level by level. It keeps
the following rules.

=================================== ==========================================
Rule                                Limit
=================================== ==========================================
Clock tree, macros, pins, grid      Frozen
Instances added                     At most 3% per level
Instances moved                     At most 5% per level
Changes allowed                     Added buffers, resizing, Vt swaps
Setup WNS                           Non-negative
Hold buffers                        Below 10% of cell area, before and after
Function                            Proved equivalent to the unchanged RTL
=================================== ==========================================

The RTL and scripts of A0 stay as they are, so that make rebuilds the A0
database, and A1 has its own sign-off configuration with the same limits and
a frozen table. The included limits give the A0 transition bar of 150 ps,
which a configuration can't loosen or set again, so the 100 ps limit reaches
sign-off through the A1 constraints. Each A1 constraint file sets
``set_max_transition 100`` on the design, and sign-off's electrical check
holds every pin to the tighter of Liberty's limit and the constraints'. Once the hold margin doubles, hold binds on the short
partition-to-partition paths at FF, from a register near one partition's pin
to a register near the other's. The ECO fixes those paths with delay cells
and resizing in the top first, where the channels leave room. Every level
keeps an ECO record of instances added and moved, hold-buffer share, SLVT
share, and worst setup and hold before and after.

12. Known limits
================

The design has the limits below. None breaks the Wooler-TLB interface.

- Each 64 KB granule of a 2 MB page that misses walks once. A 2 MB page can
  therefore be walked up to 32 times, once per granule. The same-tag
  overwrite keeps one copy of it in each large-page array.
- Invalidate by page clears all four ways of its set in its bank, whatever
  their page or context, so it removes more entries than it names.
- Responses to one port can return out of order, because a miss reply and a
  hit take different paths and the walker may answer a later miss first. The
  client tag identifies them.
