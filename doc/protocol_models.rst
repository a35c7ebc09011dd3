=================
Protocol models
=================

The miss protocol of Wooler-TLB is checked with two Murphi models before
its RTL is written. The message model follows the miss queue, the walks,
refills, replies, invalidates and allocator writes as untimed messages. The
pipeline model follows one bank and the fill partition cycle by cycle, with
the stages, registers and slot rules of the Partition interfaces document.
Both are explored exhaustively by Rumur at the smallest sizes at which
requests collide. A Python reference model gives the expected response word
and register behaviour for the testbench. ``make model`` runs the Murphi
models outside CI, ``make model-broken`` shows that every rule the models
depend on is needed, and ``make model-test`` runs the reference model's
tests.

1. Message model
================

1.1 Contents
------------

A request is accepted, looked up, and then either hits or travels as a miss
to the queue. There it merges into the walk of its granule or sends a new
walk. The walker returns a PTE for an outstanding walk in any order, or a
PTE for a walk ID that has no outstanding walk, which is dropped. A returned
walk refills the bank unless it is poisoned, and every request that waits on
it is answered from its PTE. Any of these steps can interleave with an
invalidate (all, context or page), which poisons every walk whose refill is
not written, clears the entries in one step and completes when its poisoned
walks are answered and the lookups in flight at the step have left. An
allocator write changes one context's entry between a start and a completion.
A message that arrives in a state that does not expect it stops the run with
an error.

The sizes are listed below.

================== ======================================================
Item               Size
================== ======================================================
Requests           2 in flight, symmetric
Walk records       2, symmetric
Contexts           2: context 0 maps its region with one 2 MB page,
                   context 1 with two 64 KB pages
Pages              2 granules per context, in one 2 MB region
64 KB array        1 set of 2 ways holding every 64 KB granule
Large-page array   2 entries
Allocator table    1 version bit per context
================== ======================================================

1.2 Checks
----------

The properties below are checked in every reachable state.

=============================== ============================================
Property                        Check
=============================== ============================================
Ownership                       At most one unpoisoned outstanding walk per
                                granule. No granule in two ways and no 2 MB
                                page in two large-page entries.
Data                            A hit returns the comptag line of the
                                allocator entry as it stands. A response to
                                a request accepted while no allocator write
                                was in progress uses the current entry.
Order                           A request accepted while no invalidate was in
                                progress is never answered from an entry or
                                walk that an invalidate has since named. An
                                invalidate completes with no named entry
                                valid.
Progress                        From every state, a state with no request in
                                flight and no command busy can be reached.
                                No state is without a successor.
=============================== ============================================

Translations are not modelled as values. Software changes a PTE only
before it starts an invalidate that names the page, so a translation is out
of date exactly when its entry or walk carries the label that the
invalidate gives it. The order check above is therefore also the data check
for the translation.

2. Pipeline model
=================

2.1 Contents
------------

Each rule firing is one core clock cycle. The model holds the client skid
buffers, the X stage with its round-robin pointer, credit count and reply
reservations, the bank's B, C and A stage registers, the R stage and the
port output, the valid flops, the miss queue with its per-port reply order,
the walk records with their poison marks and merge windows, the invalidate
sequencer with its two-cycle gap, and the allocator copy. The slot owners
are taken in the order of the Partition interfaces document, section 2, and
no stall or bypass is added. The inputs of each cycle (a request at each
port, a PTE return, a command) are chosen freely within the handshakes.
The RTL's port registers (stage P) only delay a request by one cycle on its
way to its port queue, and the model's requests arrive in any cycle, so the
model leaves them out. Its skid buffers hold the at most two requests that
a port has outstanding, fewer than the three entries of the RTL's queues.

The sizes are listed below.

================== ======================================================
Item               Size
================== ======================================================
Client ports       2: port 0 with two requests outstanding, port 1 with
                   one
Banks              1, one set of 2 ways
Granules           2 (contexts 0 and 1); port 1 asks for context 0 only
Queue entries      2, with 2 credits
Walk records       2
Walker             any delay, at most one PTE per cycle
Commands           invalidate all, invalidate context 0, allocator write
================== ======================================================

2.2 Checks
----------

The pipeline model checks ownership, order and progress as the message
model does, and the rules below, which only a cycle model can reach.

=============================== ============================================
Property                        Check
=============================== ============================================
Merge window                    A lookup that is in stage C while its
                                granule's refill is written waits on that
                                walk. No granule is ever held in two ways.
Credits                         Credits, lookups in B, C and A, and occupied
                                queue entries always add up to the pool. A
                                miss always finds a free entry and a free
                                walk record.
Reply slot                      No port is given two responses in one cycle.
                                A reserved slot always finds its reply.
Invalidate                      Completion only after the step and after
                                every poisoned walk has given all its
                                replies, with no named entry valid. A
                                poisoned walk never writes the bank.
Allocator                       A request accepted after an allocator write
                                completes, and met by no later write, is
                                answered with the new entry.
=============================== ============================================

3. Decisions
============

The documents left the following rules open. The models use them, and the
RTL must follow them.

1. A miss never merges into a poisoned walk. It sends a new walk, which is
   the second walk for the granule that the Wooler-TLB interface, section
   3.1, allows.
2. The merge window belongs to one 64 KB granule, including for a 2 MB
   refill. A miss to another granule of the same 2 MB page sends its own
   walk, and the large-page overwrite rule keeps one copy.
3. With one bank, the window of a refill that is written at the end of its
   B cycle covers exactly the lookup that is in stage C in that cycle. It
   closes at the end of the next cycle, when that lookup reaches the queue.
4. The fill keeps one walk record per queue entry (32). A record is
   allocated by the first miss and freed when every entry that waits on it
   has had its reply slot and its merge window has closed. The pipeline
   model shows that a record is then always free.
5. A walk that is created by a miss reaching the queue in the cycle that an
   invalidate is accepted is poisoned.
6. A poisoned walk counts as answered when every waiting entry has had its
   reply slot. Replies already built may still leave the ports after the
   invalidate completes. Their requests were accepted before it completed.
7. The fill gives reply slots to the lowest waiting queue entry first, and
   presents each port's replies in the order in which they were built.
8. A PTE whose walk has returned already counts as having no outstanding
   walk and is dropped.
9. A lookup counts as having left the pipeline once its stage-C result is
   registered. A hit whose result is registered may be delivered after the
   invalidate completes.
10. An allocator write takes the slot of every bank, so no lookup or reply
    reads a copy at its write edge.

4. Findings
===========

The models found the following.

1. With no bound on the time a miss takes to reach the queue, one miss can
   stay in the merge windows of two successive refills of its granule, and
   two walk records then serve one request. The message model reported that
   a miss found no free walk record with two requests and two records. In
   the block a lookup reaches the queue two cycles after stage B, long
   before a walk sent after its lookup can return, and the message model now
   holds that bound. The pipeline model confirms that 2 records serve 2
   entries.
2. A first merge window keyed by the 2 MB page held walks open for misses
   that could not merge into them, which exhausted the walk records. The
   window is now keyed by granule (decision 2).
3. In one bank, the fill's slot priority over invalidate steps already
   writes every decoded PTE's refill before the first step. Poisoning
   decoded PTEs is still required, because a 2 MB refill writes the
   large-page arrays of banks whose steps do not wait on the missing bank's
   slot, and because a PTE can wait in the fill's input buffer. The message
   model, which has no such ordering, fails without it.
4. The rule that a clear wins over a refill at one edge is not needed for
   correctness. Any refill that meets a step at one edge comes from a walk
   sent after the invalidate started, so its entry is current. The rule is
   kept because it makes the outcome unique.

5. Broken variants
==================

Each rule below is a switch in its model. ``make model-broken`` turns one off
at a time and requires the checker to report an error, which shows that the
check depends on the rule. The result of each run is given in the table.

============== ============== ==============================================
Model          Switch off     Error reported
============== ============== ==============================================
Messages       POISON_DECODED Stale 64 KB or 2 MB entry after invalidate
Messages       MERGE_WINDOW   Granule in two ways
Messages       LP_OVERWRITE   2 MB page in two entries
Messages       LINE_AT_LOOKUP Hit comptag line differs from a fresh walk
Pipeline       POISON_WALKS   Stale entry after invalidate
Pipeline       MERGE_WINDOW   Granule in two ways
Pipeline       REPLY_HOLD     Two responses at one port in one cycle
============== ============== ==============================================

6. Directed tests
=================

Every counterexample of sections 4 and 5 is a directed test of the top-level
testbench. Cycle numbers count X-stage cycles of the bank concerned.

6.1 PTE decoded before an invalidate
------------------------------------

Send a miss to 64 KB page G. Return its PTE, and accept invalidate-all one,
two and three cycles later, once with G's bank free and once with the bank
busy with replies to another walk, so that the refill waits for its slot.
Repeat with G mapped by a 2 MB page whose other granules live in other
banks. Expect the request to be answered from the PTE, no entry for G or its
2 MB page in any bank after completion, and a new request to G to send a new
walk.

6.2 Miss in the cycle an invalidate is accepted
-----------------------------------------------

Time a miss to page G of context C so that it reaches the queue in the cycle
that invalidate-by-context C is accepted, and return its PTE two cycles
later. Expect the walk to be poisoned, the request to be answered from the
PTE, no entry for G after completion, and a request to G after completion
to send a new walk.

6.3 Lookup in flight while its refill is written
------------------------------------------------

Send a miss to page G from port 0 and return its PTE. Issue a second request
to G from port 1 so that its lookup enters stage B one cycle before the
refill's B cycle, and once more two cycles before. Expect exactly one walk
request for G, both requests answered from one PTE, and one valid entry
for G (check with a lookup and with the walk count).

6.4 Two granules of one 2 MB page
---------------------------------

Send misses to two different 64 KB granules of one 2 MB page in the same
cycle from two ports, and return both PTEs as 2 MB pages in either order.
Expect two walks, two answers, and exactly one large-page entry for the page
in every bank: an invalidate-by-page of the region followed by a lookup must
miss.

6.5 Allocator write between a refill and a hit
----------------------------------------------

Refill a compressible page of context C, write a new allocator entry for C,
and after the command completes look the page up again. Expect the comptag
line of the new entry. Repeat for a 2 MB page at a granule other than the
one that walked.

6.6 Miss reply due with a hit at the head of the port
-----------------------------------------------------

Keep one miss of port 0 waiting on a walk and put a hitting request at the
head of port 0's buffer in the cycle in which the miss's reply becomes
valid. Expect port 0 to issue nothing in that cycle, the reply and the hit
in different response cycles, and no cycle with two responses at the port.

6.7 Walk records under a full queue
-----------------------------------

Fill all 32 queue entries with misses to distinct granules, accept
invalidate-all while every walk is outstanding, and as each credit returns
send a new miss to one of the same granules. Expect every walk request to
carry a walk ID that has no outstanding walk, and every request answered.

7. Results
==========

The runs below were made with ``make model`` on four threads. Each model's C
code is compiled with ``-O2 -mcx16``, and idle fields are undefined.

=================== ============ ============== ======== ==================
Run                 States       Rules fired    Seconds  Result
=================== ============ ============== ======== ==================
Messages            3,711,036    20,043,224     107      No error
Pipeline            911,535      2,821,620      124      No error
Pipeline, allocator 10,267,204   31,527,082     220      No error,
writes                                                   invariants only
=================== ============ ============== ======== ==================

With allocator writes the liveness proof takes more than the five minutes,
so that run checks the invariants and stuck states only. One run with both
granules on port 1 and allocator writes explored 18.5 million states in
439 s with no error, and its liveness proof was stopped unfinished.

8. Left out
===========

The message model leaves out ports, credits and timing, apart from the bound
that a miss reaches the queue before a later walk returns. It has one set,
so a 64 KB replacement is any valid way, and it does not model resets.

The pipeline model leaves out the following, to stay within five minutes.

* Large pages and 2 MB refills, which the message model covers.
* A second bank and its allocator copy. The copies share one write enable
  and the allocator slot is taken in every bank, so one copy shows the
  timing.
* Replacement. With two granules and two ways a refill never evicts, and
  PLRU is not modelled.
* Invalidate by page, whose step clears at the end of B like
  invalidate-all.
* The walk request and PTE credits, the PTE input buffer (a PTE is decoded in
  the cycle it arrives) and PTEs for walk IDs with no outstanding walk.
* Core and fabric resets, the allocator zeroing and the clock crossing.
* Port 1 requests to context 1, and allocator writes in the run that proves
  liveness.

9. Reference model
==================

The reference model follows the Wooler-TLB interface document only. It
packs and unpacks the request, response, walk request, PTE and allocator
words of section 2, computes the expected response from a page table and
an allocator table (section 3), models the registers and commands of
section 4 as a small state machine, and gives the outcomes of section 5 as
sets of allowed responses or predicates. Its tests use hand-worked words
and run in under a second.
