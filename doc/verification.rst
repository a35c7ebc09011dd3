=========================
Wooler-TLB verification
=========================

Wooler-TLB is verified at the top level by one self-checking testbench,
``tb/wooler_tlb_tb.sv``, which drives the eight client ports, the walker
link and the AHB-Lite slave and judges every response against the Wooler-TLB
interface. Sign-off's function checks build it in Verilator for every level,
measure the line and branch coverage of its runs and plant mutants in the
RTL to see whether the runs catch them. Mutants that survive the bench are
either answered with a better test or proved to change no output, and the
proofs are kept in ``tb/proofs``.

1. Bench runs
=============

The runs are listed in ``design.json``, and sign-off allows at most 12 runs
and 40 s for them together. The times below were measured by
``tb/run_bench.py`` in Verilator at ``3a76fcf``, 18.2 s in all.

================================ ====== ======================================
Run                              Time   Main subject
================================ ====== ======================================
test=workload                    0.2 s  Throughput and hit latency figures
test=random,seed=1,pool=compact  1.4 s  Random traffic over a small page pool
test=random,seed=2,pool=wide     1.3 s  Random traffic over a wide page pool
test=inval,seed=3                2.4 s  Invalidates against traffic and walks
test=refill,seed=4               2.5 s  Refill, pseudo-LRU and large pages
test=core_reset,seed=5           1.7 s  Core reset and allocator zeroing
test=fabric_reset,seed=6         0.5 s  Fabric reset beside traffic, and
                                        transfers as the reset ends
test=stream,seed=7               3.4 s  Streams, merges, the miss queue, reply
                                        spacing, credits with held misses,
                                        and the queue checks below
test=regs,seed=8                 0.2 s  Register map and command errors
test=core_reset,seed=9           1.7 s  Core reset, second seed
test=fabric_reset,seed=10        0.6 s  Fabric reset, second seed
test=inval,seed=11               2.2 s  Invalidates, second seed
================================ ====== ======================================

The queue checks of the stream run drive three cases that random traffic
seldom reaches:

- PTE words returned back to back while an allocator write is taken, with
  the burst swept over 24 cycles around the write. Every reply must come,
  with the old or the new allocator entry.
- Three and four banks missing in one cycle against a full miss queue that
  is answered one entry at a time, from the newest or the oldest end, so
  that the free entries lie apart. Every miss must be answered.
- One port holding 24 to 31 misses whose PTEs return at once, in random
  order or newest first. The replies must leave oldest first, each within
  the reply bound of the Wooler-TLB interface, section 5.

2. Mutants
==========

Sign-off's mutants check at the top draws 30 mutants over all modules and 20
in control logic. In the run at ``3a76fcf`` the bench catches 29 of the 30
and 17 of the 20, against bars of 26 and 14. Sign-off replaced two drawn
mutants that it found equivalent by its own rule (7 and 99).

The four survivors are given in the table below. Each is proved to change
no output of the block, so no bench run can catch it. The draw numbers
follow the RTL, and the same three mutations were numbered 6, 97 and 100
before the reply, credit and slave mends.

====== ============================ ===================================== =============
Number Place                        Change                                Status
====== ============================ ===================================== =============
6      rtl/tlb_fill_alloc.sv:141    Zeroing writes base bit 14 as 1       Equivalent
98     rtl/tlb_skid_buffer.sv:37    ``spare_load`` is ``head_valid``,     Equivalent
                                    without ``accept``
101    rtl/tlb_fill_alloc.sv:65     ``alloc_done`` has no reset           Equivalent
105    rtl/tlb_inval_seq.sv:116     ``alloc_req`` is set on an allocator  Equivalent
                                    command in any state but the
                                    allocator state, not only idle
====== ============================ ===================================== =============

2.1 Mutant 6
------------

Zeroing writes each allocator entry with its enable bit low, and the mutant
writes base bit 14 of that entry as 1. A command write rewrites the whole
entry, so an entry whose base differs always has its enable low. The base
reaches an output only through the line adder of the allocator and the line
of the walk stage (``tlb_fill_walks``), and both give a line of zero when
the entry's enable is low. The base registers themselves do differ after a
lookup of a zeroed entry, which the check variant of the proof shows.

2.2 Mutant 98
-------------

The mutant loads the spare entry of the PTE skid buffer in every cycle with
a valid head. The spare is read only while it is valid, and a word accepted
into it is loaded alike by both. The two differ only if the spare stays valid
across a cycle with no pop, that is when the buffer is full and the walker
link holds no credit for the fill's PTE buffer. The fill's buffer can pop in
every cycle except the one after an allocator take, and takes come at most
once in four cycles (``taking``, ``alloc_done`` and ``done_delayed`` each
hold off the next). The proof shows that the skid buffer is then never full
in a cycle without a pop. In its check variant a take may come in any cycle,
and the mutant passes the fill a different PTE word after about 18 core
cycles.

2.3 Mutant 101
--------------

Without its reset, ``alloc_done`` takes ``taking & ~zeroing`` at a reset
edge, which is high only when the reset catches a command write in its take
cycle. From the next edge on ``taking`` is low and ``zeroing`` high, so the
difference lasts one cycle, and ``done_delayed`` follows it one cycle later.
In those cycles the sequencer is in reset or idle, where it ignores
``alloc_done``, and a take needs ``ready``, which stays low until zeroing has
ended 256 cycles later. ``alloc_done`` goes nowhere else.

2.4 Mutant 105
--------------

The mutant holds the idle state's match at 1 in the logic of ``alloc_req``
alone; the allocator state's own branch keeps its priority. It differs only
when ``start`` comes with the allocator opcode outside the idle state.
``start`` is the registered ``capture`` of ``tlb_cmd_core``, which needs
its own idle state, and that state is left on a capture and entered again
only in or after the cycle in which the sequencer reports ``done`` and
returns to idle itself. Both share the core reset. So ``start`` never comes
outside the sequencer's idle state. In the check variant ``start`` is a free
input, and the mutant then raises ``alloc_req`` in another state.

2.5 Partition draws
-------------------

The sign-off of each partition draws its own 30 and 20 mutants over the
partition's modules. In the run at ``3a76fcf`` the bank's runs catch 29 of
30 and 20 of 20, and the fill's 29 of 30 and 19 of 20, against the same bars.
The queue checks of the stream run catch four fill mutants that had survived
the earlier runs: the PTE buffer's slot clear inverted
(``tlb_fill_pte.sv:48``), the second-lowest and second-highest free entry
picks of the miss queue (two mutants at ``tlb_fill_miss.sv:232``) and the
age triangle's hold term inverted (``tlb_fill_queue.sv:173``).

Of the three survivors below (draw numbers of the run at ``3a76fcf``), two
are proved to change no output of their partition (section 3). The third is
neither caught nor proved, and stays open.

========= ====== ============================ ============================== ==========
Partition Number Place                        Change                         Status
========= ====== ============================ ============================== ==========
bank      22     rtl/tlb_bank.sv:246          Tag half 1's write enable is   Equivalent
                                              set on every refill, whatever
                                              its way
fill      24     rtl/tlb_fill_walks.sv:415    Walk record 19 takes bank 2's  Equivalent
                                              key when that miss joins a
                                              walk
fill      95     rtl/tlb_fill_walks.sv:264    ``rf_lp_valid`` ignores        Open
                                              ``inv_accept`` (control draw)
========= ====== ============================ ============================== ==========

3. Proofs
=========

``make mutant-proofs`` writes a mutated copy of the RTL for each survivor of
the top's draws and proves it against the unchanged RTL with SymbiYosys and
ABC's PDR. Both copies take the same inputs from a common reset, and
registers without a reset start at zero in both for mutant 6. For the two
partition survivors the harness restates the few RTL lines that the mutant
changes or that tie it to its effect, and the job stops if those lines are
no longer in the RTL. Each proof has a check variant, which must fail and
shows that the property can see the mutant.

The proofs cover the parts of the block below. Their inputs are free but
for the constraints given.

======== ========================================== =================================
Mutant   Scope                                      Constraints
======== ========================================== =================================
6        ``tlb_fill_alloc``, each copy RAM cut to   Lookups and refills read only
         its pins                                   after core ready
98       ``tlb_walker_link``, ``tlb_fill_pte``,     None (each PTE may be answered
         ``tlb_fill_alloc`` and the reset           or stray in any cycle)
         synchronizer, with the PTE slot equations
         of ``tlb_fill_walks``
101      ``tlb_fill_alloc`` and ``tlb_inval_seq``   None, the reset included
105      ``tlb_cmd_core`` and ``tlb_inval_seq``     None (request, held word, both
         (one capture stage, fed by the unchanged   resets, takes, ``poison_busy``
         copy's ``done``, which the properties      and ``alloc_done`` free in every
         hold equal to the mutant's)                cycle)
22 bank  Tag half 1's ``tlb_rf_128x64`` with its    None; the copies start from equal
         macro model, with the enable, mask and     words, whatever they are
         read equations of ``tlb_bank``
24 fill  ``tlb_fill_walks``; then ``tlb_fill_miss`` None, the reset included; the
                                                    second proof assumes the first's
                                                    four results
======== ========================================== =================================

Mutant 22 of the bank's draw writes tag half 1 on a refill to way 0 or 1
with an all-zero mask. The proof runs two copies of the half's register
file, wrapper and macro model, fed by the bank's enable, mask and read
equations, and watches one word at a free address that stays fixed: the
word must be equal in both copies in every cycle, and so must the read
word after a read of it. Since the address is free, that covers every word
and every read. The words stay arrays, and the Yices solver proves the
property by induction at depth 3. The check variant gives the mutant's
extra writes a full mask.

Mutant 24 of the fill's draw adds bank 2's key to record 19's new key
whenever that miss joins walk 19. The record takes the key only in a
cycle that allocates walk 19, so the mutant acts only if one miss joins a
walk that another allocates in the same cycle. Two proofs rule that out.
The first, on ``tlb_fill_walks`` with every input free, shows that the
table never shows an open walk free, and that it shows no walk free that
in the cycle before was allocated, open, or not free and landed on by a
miss, unless the reset acted at the edge between. The second, on
``tlb_fill_miss`` with every other input free, assumes those four and
shows that no walk that a miss joins is allocated by another miss in the
same cycle. Its check variant drops the assumptions.

For mutant 6 a RAM pair is replaced by its pins. Its enables and addresses
must agree, its written words must be equal or zero against 0x4000, and its
read words are free under the same relation, which is what a RAM pair returns
when its writes keep the relation.

The proof jobs keep the earlier numbers in their names (``mutant_97`` for
mutant 98, ``mutant_100`` for mutant 101). The results below come from one
``make mutant-proofs`` run on the build machine (23:14 to 23:32 UTC on
23 December 2026), on the RTL of ``3a76fcf``, whose RAM wrappers gate the
macro clocks, and which later commits leave unchanged.

===================== ======== ======== =======================================
Job                   Expected Result   Time
===================== ======== ======== =======================================
mutant_6              PASS     PASS     178 s
mutant_6_check        FAIL     FAIL     171 s, base bit 14 after zeroing
mutant_97             PASS     PASS     513 s
mutant_97_check       FAIL     FAIL     31 s, PTE word after 18 cycles
mutant_100            PASS     PASS     136 s
mutant_100_check      FAIL     FAIL     1 s, ``alloc_done`` after a reset edge
mutant_105            PASS     PASS     2 s
mutant_105_check      FAIL     FAIL     1 s, ``alloc_req`` at step 9
mutant_22             PASS     PASS     1 s
mutant_22_check       FAIL     FAIL     1 s, watched word at step 1
mutant_24_walks       PASS     PASS     2 s
mutant_24_walks_check FAIL     FAIL     3 s, a closed walk at step 1
mutant_24_miss        PASS     PASS     31 s
mutant_24_miss_check  FAIL     FAIL     3 s, a joined walk allocated at step 3
===================== ======== ======== =======================================

4. Known weaknesses
===================

The bench has these gaps, found by reading it and by mutants planted by
hand in the new reply, credit and slave logic.

- The older reply-bound checks of the stream run skip a reply whose PTE
  time was never recorded. The reply-spacing checks of the same run fail
  such a reply instead.
- A copy of the fill that clears ``reply_valid`` one cycle early (from
  ``reply_take`` in place of its registered copy ``take_q`` in
  ``tlb_fill_queue``) passes all 12 runs in Verilator on the RTL of
  ``357c405``. The top reads ``reply_valid`` only through its registered
  copy in ``tlb_reply_slot``, which makes no new reservation for a port in
  the seven cycles after the port's last one, and the change moves the fall
  only within those cycles, so by reasoning it reaches no output of the
  block. No proof of that was run.
- No run offers an AHB-Lite transfer after ``hresetn`` has fallen, which
  only a master outside AHB-Lite's reset rule can do (Wooler-TLB interface,
  section 6).
- The rate of hits with more than 20 misses waiting is not measured.
- The survivor of the fill's control draw (section 2.5) has neither a test
  that catches it nor a proof. It acts only when an invalidate is accepted
  in the cycle in which a large-page refill leaves the walk table, and the
  bench has no run that places the invalidate's start in that cycle: the
  interface gives no figure that fixes the start from the ports.
