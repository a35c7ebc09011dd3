=================
Design review
=================

The plan was worked through case by case before design work, with its
budgets recomputed. Rows R1 to R9 come from the review of the first plan,
rows S1 and S2 from a second pass over the pipeline and the fault bit, and
rows B1 to B3 from faults that the layout and the testbench found in the
built design, rows C1 to C7 from a reading of the A0 and A1 records
before the closing layouts, rows D1 to D3 from cases run against the
released design, and rows P1 to P3 from the review of the change that
gates each SRAM clock by its enable. The Wooler-TLB specification carries every fix, and each fault
is listed below with the testbench run (``+test=NAME``) or the check that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - Port 0 has eight misses waiting in bank 0 and streams one hit per
       cycle to banks 1 to 3. Each reply waits for a cycle in which port 0
       has no hit due, and none comes, so bank 0's entries and any
       invalidate waiting on them stay blocked. Two replies for one idle
       port could also claim the same cycle.
     - High
     - When the fill holds a reply for port P, the X stage issues nothing
       from P for one cycle, which frees P's response cycle five cycles
       later. The fill offers each port one reply at a time, the oldest
       answered request first.
     - ``+test=stream``, a streaming port with pending replies and a reply
       meeting a hit, checking the bound on reply wait
   * - R2
     - Eight ports miss one page in bank 0 under eight credits per bank. The
       merged misses hold every credit of bank 0 for a whole walk, hits to
       bank 0 wait about a walk latency, and the port queues stall behind
       them within ten cycles.
     - High
     - The 32 queue entries form one pool for all banks, reserved at X and
       returned by a hit at stage C. Lookups in flight hold at most 16, so
       hits keep the full rate while 16 misses wait. Answering every miss of
       a 2 MB region from the first 2 MB PTE was not adopted, and the extra
       walks are listed as a known limit.
     - ``+test=stream``, eight merged misses with hits to the same bank,
       checking hit latency during the walk and that one walk is sent
   * - R3
     - The throughput figure counted responses only over cycles in which
       every bank received a hitting lookup, so it read 4,000 whatever
       stalls occurred.
     - Medium
     - The measured phase offers a fixed load, eight ports valid in every
       cycle, two per bank, all hits, and counts responses over a fixed
       window.
     - ``+test=workload``, with the goal of at least 4,000 lookups per
       1,000 cycles
   * - R4
     - The fill accepts the PTE of a walk one cycle before invalidate-all is
       accepted. The walk is no longer outstanding, escapes poisoning, and
       its refill is written after the clear, so the invalidate completes
       with a stale entry. Invalidate by context fails the same way behind
       its sweep.
     - High
     - An accepted invalidate poisons every walk whose refill has not been
       driven, including PTEs in the fill's input buffer, decode and
       broadcast registers, and completion waits for all of them.
     - ``+test=inval``, with the PTE returned one to three cycles before the
       invalidate, and ``+test=random`` (two seeds). The Murphi message
       model checks the same case.
   * - R5
     - A fabric reset clears the held command word while the core captures
       an allocator write, and the four copies are written with an entry
       that no master wrote.
     - High
     - The held command word has no reset and is loaded only while the
       handshake is idle.
     - ``+test=fabric_reset``, with ``hresetn`` at every phase of an
       allocator write, checking that each copy holds the old or the new
       entry
   * - R6
     - Walk 0 is outstanding when the core alone is reset. The first miss
       after the reset reuses walk ID 0, and the old PTE answers it and is
       written under the new page's tag.
     - High
     - ``rst_n`` is the MMU's core reset, shared with the walker and the L1
       TLBs (integration notes, section 3.1). A PTE whose walk ID has no
       outstanding walk is dropped and counted in DROPPED.
     - ``+test=core_reset`` (two seeds), core reset alone in mid-traffic,
       and ``+test=refill`` and ``+test=regs``, stray PTEs dropped and
       counted
   * - R7
     - Software sees the core out of reset and writes allocator entry 200
       within the first 256 cycles. The zeroing then overwrites it with
       zero.
     - Medium
     - The zeroing has the highest bank priority, and until it ends the
       command path treats the core as in reset and answers ERROR.
     - ``+test=core_reset``, with an allocator write in the first cycle
       after the core reset ends, and ``+test=regs`` for the ERROR
       responses
   * - R8
     - At 0.10 um2 per cell, a bank's 2,820 scan flops take 45% of its cell
       area and leave 0.063 um2 for every other cell, below the smallest
       usable gate. Realistic areas give 56.9% utilization in the bank and
       63.7% in the fill, against 52% and 54%.
     - Medium
     - Sizes count registers as scan flops of 0.3645 um2 and other cells at
       0.085 um2, which gives banks of 116 by 83.5 um, a fill of 40 by 179
       um and a die of 316 by 199 um. The floorplan now counts the
       synthesized cells with scan flops: banks of 101.1 by 84.2 um, a fill
       of 74.3 by 180.4 um, a die of 340 by 212.5 um.
     - The floorplan check of starting utilization on every placed level
   * - R9
     - About 920 crossbar signals cross the spine from east to west,
       against about 885 tracks in the reserved third of M6 over the fill.
     - Low
     - The buses also use M4 and M6 in the north and south strips, which
       are 16 um wide: 984 signals counted against 2,105 tracks, 47% used.
       The floorplan step reports demand against supply for each band and
       strip.
     - The floorplan track report and the global-route overflow of the top
       (1,439 tracks in the first routed top, cleared by detailed routing)
   * - S1
     - A lookup enters stage B just before a refill of its 64 KB granule is
       written and misses after it. Its miss opens a second walk, whose
       refill puts the same page into a second way of the set, and a later
       hit selects both ways and mixes two translations.
     - High
     - A walk stays open for merging until every lookup that entered stage
       B before its refill slot has reached the queue, three cycles after
       the slot, and the fill keeps one cycle of margin. The late miss
       waits on that walk, so no second walk is sent while a refill of the
       granule is in flight.
     - ``+test=refill``, with the refill written while lookups of the page
       are in the pipeline and the page table changed between walks,
       checking that no second walk is sent and no response mixes two
       translations. The Murphi pipeline model checks the same case.
   * - S2
     - A read and a write wait on one walk of a read-only page. With a
       fault bit fixed by the access type of the first requester, both get
       the same fault, so either the write passes or the read faults, and
       later hits repeat the error.
     - High
     - The PTE's fault bit does not depend on the access type. Every
       response, hit or walk reply, computes pte_fault | ((access & ~perm)
       != 0) from its own request.
     - ``+test=refill``, with waiters of different access types on one
       read-only walk and later hits, ``+test=stream`` with eight merged
       waiters, and ``+test=random`` (two seeds) with faulting PTEs
   * - B1
     - The X stage stands as one cluster with the port queues in the west
       channel, because its grant pops a port queue in the same cycle. Its
       paths to the far banks run about 300 um of wire after the logic,
       and the routed top missed setup on them by 150 to 340 ps.
     - High
     - One register stage of the request crossbar for each bank, placed
       between the X stage and that bank, which the plan's latency reserve
       allows. Hit latency was 7 cycles against
       the limit of 8 (8 since B3). The refill, the allocator write, the merge window,
       the reply take and invalidate completion moved by one cycle with it.
     - The top's layout runs, setup on every bank's ``lk_*`` and ``inv_*``
       inputs, and ``+test=workload``, whose hit latency figure must stay
       at most 8
   * - B2
     - The credit count let bank b issue only with more than b credits
       free, as if every lower bank took one in the same cycle. With the
       queue nearly full, a miss to bank 2 or 3 waited at the X stage until
       another walk returned, although a walk record was free.
     - Medium
     - Bank b issues when a credit is left after the lower-numbered banks
       that want one in that cycle have taken theirs. The compares against
       0 to 3 free credits come from registers.
     - ``+test=stream``, queue-churn phase, checking that every miss sends
       its walk promptly while a walk record is free
   * - B3
     - The port queues' pop loop runs from each queue's head through every
       bank's arbiter and back to the queue in one cycle, so the queues
       stand with the X stage in one cluster. They took the clients'
       words straight from the pins, so the words and the queues' clock
       gate enables crossed up to 300 um from the north and south edges
       within the ports' input budget, and the port queues' gated clock
       trees spread with the queues. The first routed top on this RTL
       missed setup by 165.9 ps from ``cli3_req_valid`` into a queue's
       clock gate, hold by 62.6 ps, and its port registers spread by
       85.1 ps.
     - High
     - A port register at each port's pins (stage P) takes every transfer
       that the registered ready allows, and the port queue beside the X
       stage takes the word a cycle later. The queue holds three entries,
       loaded through enables rather than clock gates, and its ready
       leaves room for the word in the port register and for one more
       transfer. The spare cycle of the latency reserve goes to
       stage P: hit latency is 8 cycles, the limit. The loop closes
       within the queues and the X stage.
     - ``+test=workload`` (4,000 lookups per 1,000 cycles, hit latency at
       most 8), ``+test=stream`` and ``+test=random``, whose ports stall
       behind busy banks and held replies, the top's unit test (latency exactly 8), and the
       top's layout runs from top-22 on
   * - C1
     - No check held every clock net to the 80 ps clock-net limit at the
       slow corner. Sign-off's clock slew check judges register clock pins
       at the typical corner against 60 ps, and the SRAM clock pins only
       against the data limit. The bank's tag register file clock pins
       (``rclk``, ``wclk``) read 114.2 and 113.3 ps and a data macro's
       ``clk`` 104.0 ps at the slow corner, because each macro's clock
       buffer stood beside the nearest register leaf, up to 88 um away, and
       13 leaf buffer inputs of the fill's gated trees read up to 88.3 ps.
     - High
     - An own check holds every pin of every clock net (register, clock
       gate, tree buffer, macro and partition clock pins) to 80 ps at the
       slow corner, at every level and in both revisions. Each macro's
       clock buffer now stands beside its clock pins and joins the
       free-running tree net that passes closest, with a repeater halfway
       beyond 40 um. The fill's tree aims at 55 ps and keeps at most 40 um
       between its cells. Worst clock pin: bank 75.6 ps, fill 69.5 ps (bank-6, fill-14).
     - Own check ``clock_transition`` (``make own``, ``make own-a1``),
       seen to fail on the earlier bank and fill; bank and fill sign-off
   * - C2
     - The top was 1.50:1 against the specification's "about 1.6:1", and
       the placed-design check passed anything from 1.45 to 1.75.
     - Medium
     - The band is 1.6:1 within 3% (1.55 to 1.65). The west and east
       strips grow by two pitches of the top's power grid (10.8 um), so
       the partitions keep their places against its straps: the die is
       364.986 by 229.230 um, 1.59:1, 83,666 um2.
     - Placed-design check (``check-wooler_tlb``), seen to fail on the
       1.50:1 top; the top's layout runs from top-40 on
   * - C3
     - The A1 top kept 14 pins over 100 ps on nets of 150 to 190 um between
       partitions. The A0 repairs aimed at 120 and 145 ps, and the buses
       that cross the spine (the refill bus among them) wove between the
       fill's M6 bands on M7, up to 216 um for 80 um across, because the
       bands held fewer tracks than the signals that cross. No buffer can
       stand over the fill, so the A1 repair, which may only size and add a
       few cells, cannot mend them.
     - High
     - The fill keeps half of each slice of its height free on M6 (1,382
       tracks for the 984 signals that the floorplan step counts). The
       fill drives its refill broadcast twice from one register, on its
       west edge for banks 0 and 2 and on its east edge for banks 1 and 3,
       so that no refill net crosses the spine, and each copy drives
       30 fF. The top's placement repair aims at 90 ps and its routed
       repair at 95 ps, so that A1's limit needs sizing alone.
     - Sign-off's slack and electrical checks of the A0 top under the A1
       constraints (runs top-43 to top-45)
   * - C4
     - The own flat timing missed hold by 2.6 ps at the fast corner on 22
       client inputs, because it counted the port budgets from the mean
       clock arrival over every register of the hierarchy, 36 ps before the
       port registers' clock, while the top's sign-off averages the top's
       own registers.
     - Medium
     - The flat session takes the reference from the top's own registers
       and stops if a partition register was clocked while the constraints
       were read. The budgets section of the specification states it.
       The A1 hierarchy is timed flat as well, with 10 ps of hold.
     - Own checks ``flat_slow_*`` and ``flat_fast_*`` at A0 and A1, seen to
       fail with the earlier reference
   * - C5
     - The hold-buffer check counted instances named ``hold`` and digits,
       so the routed repair's ``hold_eco`` buffers were left out of the
       share.
     - Low
     - Both names count, any other instance named ``hold`` stops the check,
       and the check runs on every A1 level.
     - Own check ``hold_buffers``, seen to fail on 400 planted
       ``hold_eco`` buffers (10.75%)
   * - C6
     - The pending row ``a1_transition_limit`` named no check, while the A1
       bank's electrical failure at 114.2 ps showed that sign-off already
       applies the A1 constraints' 100 ps.
     - Low
     - The row is removed. The revisions section of the specification says
       how the 100 ps limit reaches sign-off.
     - Sign-off's electrical check of each A1 level
   * - C7
     - Four mutants survived the bench at the top: a constant bit of the
       allocator's RAM data, the PTE skid buffer's accept, a reset term of
       the allocator and a PLRU touch term in the bank sets.
     - Medium
     - The refill run now judges each tree bit against a hit in another
       set, which kills the PLRU term (mutant 104). The other three change
       no output of the block, and a formal proof of each mutated RTL
       against the original shows it: a zeroed entry's base is never read
       while its enable is low, the skid buffer is never full without a
       pop under the fill's credits, and the allocator's done pulse is
       ignored in the cycle after a reset. The design is unchanged.
     - Sign-off's mutant check at the top (29 of 30 caught); ``make
       mutant-proofs``, each proof with a variant that must fail and was
       seen to fail (Wooler-TLB verification, sections 2 and 3)
   * - D1
     - Port 0 sends eight reads to one granule, and the walker answers the
       walk at once. The fill released a port for the select of its next
       reply only in the cycle after the take, and the select then took
       three cycles to the reply register, so the port's replies left 10
       cycles apart, and the sixth of eight missed the 26 + 8k bound.
     - High
     - The top pulses ``reply_take`` two cycles before it takes a reply,
       from the third stage of the reservation. The fill frees the entry
       and selects the port's next reply in the cycle after the pulse, and
       presents it from the second cycle after the take. The partition
       interface changed with it.
     - ``+test=stream``, 8 and 32 waiters on one port, each reply against
       its bound
   * - D2
     - Sixteen misses wait at the walker while every port streams hits.
       Hit releases reached the credit count one cycle late, so each
       lookup held its credit five cycles and the four banks held 20,
       which left 3200 lookups per 1000 cycles.
     - Medium
     - A hit frees its credit in the cycle in which it is seen. The hit
       bits are joined with the registered compares of the free count as
       thresholds, ahead of the late select by the lower wants.
     - ``+test=stream``, 16 and 20 held misses, 4000 and 3000 lookups per
       1000 cycles
   * - D3
     - A master that leaves reset with ``hresetn`` writes CMD_CTX in its
       first transfer. The slave's registers left reset two edges later,
       so the write got OKAY and was dropped, and a STATUS read returned
       the ID value.
     - High
     - A transfer sampled before the fabric reset has ended is held with
       wait states and carried out from a held copy of its address phase.
     - ``+test=fabric_reset``, transfers at the first three edges after
       ``hresetn`` rises
   * - P1
     - Gating each SRAM clock by its enable: a macro clock pin loads
       25 fF, which an ``ICGx1`` drives with about 184 ps of delay and
       357 ps of transition at SS, against 80 ps on clock nets and 58 ps
       from the macro buffer. Balanced by the tree, the enable paths would
       lose about 200 ps; absorbed by stage C, the worst read path
       (+100.5 ps) would end near -38 ps.
     - High
     - Each gate drives a ``BUFx12f`` beside the macro's clock pin, with
       the gate next to it, joining the tree where the registers' leaf
       buffers join. The pins are then clocked 37 to 76 ps after the
       registers' mean arrival: stage C keeps that much less time and the
       macro inputs gain it. Hold on the macro inputs is repaired at FF.
     - Bank and fill placement and post-tree timing, the own clock
       transition check at SS, and sign-off's slack and electrical checks
   * - P2
     - The tree scripts took every macro clock pin off its net before the
       tree and hung each macro on a new buffer fed only through buffers
       from the clock port, so the gates would have been bypassed: the
       register file's ``rclk`` and ``wclk`` would return to one free-running
       buffer, equivalence would fail on the macro clock pins, and the power
       would stay at 45.6 mW a bank.
     - High
     - Before the tree, the scripts take each macro's clock gate off the
       clock net instead, and stop if a macro clock pin is driven by
       anything but a gate that drives only that pin. After the tree, they
       place the gate beside the pin behind its buffer and join it to the
       tree.
     - Equivalence at every level, and the power goals in sign-off
   * - P3
     - The clocks are ideal until the tree is built, so the gate and the
       macro clock pin would be clocked at the same moment as the registers,
       and neither the enable paths nor stage C would carry the gate's
       delay at placement.
     - Medium
     - While the clocks are ideal, the constraints give the macro clock
       pins the latency measured after the tree (60 ps, the pins' mean
       arrival less the registers'), and the post-tree script removes it
       once the clocks are propagated, since a latency left on a pin keeps
       the clock ideal from there on.
     - The bank's and the fill's post-tree timing against their placement
