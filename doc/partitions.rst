======================
Partition interfaces
======================

The top instantiates four banks (``u_bank0`` to ``u_bank3``) and one fill
partition (``u_fill``), whose sizes and places are listed in the Wooler-TLB
integration notes, section 7.3. Every partition input is registered within a few
cells of its pin and every partition output is driven by a register. The
only path that crosses the top without a register of the top is the comptag
adder's input, from a bank's stage-C register to the fill's stage-A register.
The top's signals into a partition are driven by the request crossbar's
register, one group for each bank, which stands between the X stage and
that bank. Port names are those of rtl/tlb_bank.sv and rtl/tlb_fill.sv.

1. Cycle contract
=================

Cycle x is the X stage of the top for one bank slot. The table below follows
one slot. A partition's register that is loaded at the end of a cycle is
visible to the next stage in the following cycle.

===== ================ ======================================================
Cycle Stage            Work
===== ================ ======================================================
x     X (top)          Slot owner chosen from ``alloc_take``, ``slot_take``,
                       the invalidate sequencer and the ports. The lookup or
                       invalidate step is loaded into the crossbar register
                       beside the bank at the end of x.
x+1   T (top)          Bank lk_* or inv_* and fill lk_valid/lk_ctx driven
                       from the crossbar register. Fill rf_* driven from its
                       registers for a slot that it took in x. All loaded at
                       the end of x+1.
x+2   B (bank, fill)   Bank reads its valid flops, drives SRAM addresses and
                       read enables. A refill writes SRAMs, valid and PLRU at
                       the end of x+2. Fill reads the allocator copy, or
                       writes all four for an allocator write.
x+3   C (bank, fill)   Bank: SRAM data, tag compare, large-page compare, way
                       select, PLRU update. c_* loaded at the end of x+3.
                       Fill: allocator entry registered.
x+4   A (bank, fill)   Fill: line = base + offset (+ va[20:16]) into a_line.
                       Bank: a_* loaded with the response fields.
x+5   R (top)          Response crossbar into the port's output register.
x+6                    ``cliP_rsp_valid``
===== ================ ======================================================

A request accepted at the edge that ends cycle 0 is held by its port
register in cycle 1, has its X stage in cycle 2 at the earliest and its
response in cycle 8.

2. Bank slot owners
===================

In each cycle the X stage gives bank b's slot to one owner, in this order.

1. ``alloc_take`` from the fill: every bank's slot. No lookup, invalidate or
   refill is issued anywhere in that cycle.
2. ``slot_take[b]`` from the fill: a refill or a walk reply for bank b. The
   fill drives ``rf_valid[b]`` in the next cycle, x+1, for a 64 KB refill.
   A 2 MB refill drives ``rf_lp_valid`` instead, and a poisoned walk's reply
   drives neither.
3. An invalidate step from the sequencer.
4. A lookup, round-robin over the ports whose oldest request targets bank b.

``rf_lp_valid`` writes the large-page array of every bank at the end of
x+2. It needs no slot in the other banks, whose lookup or invalidate in B
goes on beside it.

3. Bank
=======

3.1 Lookup
----------

``lk_valid`` with ``lk_port`` and ``lk_req`` (the request word) start a
lookup. Stage C loads ``c_valid`` (one cycle), ``c_hit``, ``c_port``,
``c_req``, and for a hit ``c_size``, ``c_compr`` (kind[7]) and ``c_ofs``.
A miss has ``c_hit`` low, and its request goes to the fill's miss queue.
Stage A loads ``a_valid`` (one cycle, hits only), ``a_port`` and ``a_rsp``,
the response word with the line field zero; the fault bit is computed there.

A data macro is read only when its way is valid in the set, and the tag and
offset macros only when some way is valid.

3.2 Refill
----------

``rf_valid`` writes set rf_va[24:18] with tag {rf_ctx, rf_va[48:25]}. The way
is the first invalid way, else the PLRU victim. Tag, data and offset macros
and the valid flop are written at one edge, and the way becomes most recently
used. ``rf_lp_valid`` writes the large-page array with tag
{rf_ctx, rf_va[48:21]}: an entry that holds the same tag is overwritten,
else the first invalid entry, else a round-robin victim.

3.3 Invalidate
--------------

========== ================================================================
inv_op     Step
========== ================================================================
1 (all)    Clears every valid flop and every large-page entry at the end of
           B.
2 (ctx)    Reads the tags of set ``inv_set`` in B, compares their context
           with ``inv_ctx`` in C and clears the matching ways at the end of
           C. Large-page entries of context ``inv_ctx`` are cleared at the
           end of B.
3 (page)   Large-page entries with tag {inv_ctx, inv_va[48:21]} are cleared
           at the end of B. With ``inv_set_en``, all four ways of set
           ``inv_set`` are cleared too.
========== ================================================================

Where a clear and a refill meet on one entry at one edge, the clear wins.

4. Fill
=======

4.1 Lookups and stage A
-----------------------

``lk_valid[b]`` and ``lk_ctx[b]`` come from the crossbar register in x+1 and
load bank b's allocator address register at the end of x+1, beside the
bank's own input register. Entry ``a_line[b]``, loaded at the end of x+4 from
the bank's c_* and the allocator entry, matches the bank's ``a_*`` of the
same cycle. When the fill owns the slot, the address register is loaded at
the same edge from its own refill, walk reply or allocator write instead.

4.2 Miss queue and walks
------------------------

Each bank's ``c_valid`` with ``c_hit`` low enters the queue. The top reserves
a queue entry for every lookup that it issues, so an entry is always free.
An entry waits on the walk of its granule {context, va[48:16]}. A walk stays
open for merging until every lookup that entered B before its refill was
written has reached the queue. A miss on the granule that arrives in that
window waits on the walk and sends none. For a slot taken in cycle x, the
window takes the misses that banks present through cycle x+4.

``wq_valid`` is a one-cycle pulse with ``wq_data``. The fill holds four
credits after reset, spends one for each pulse, and gets one back for each
``wq_credit`` pulse. ``pte_valid`` is a one-cycle pulse with ``pte_data``;
the top holds four credits, and the fill returns one with ``pte_credit``
whenever its PTE input buffer frees an entry. A PTE whose walk ID has no
outstanding walk is dropped and counted in ``drop_count``.

4.3 Replies
-----------

``reply_valid[P]`` and ``reply_data[P]`` hold the oldest answered request of
port P, the full response word. The top pulses ``reply_take[P]`` two cycles
before it takes the reply, and reads ``reply_data[P]`` in the cycle of the
take. The fill frees the queue entry in the cycle after the pulse, drops
``reply_valid[P]`` in the cycle of the take, keeps ``reply_data[P]``
unchanged until the cycle after the take, and presents the port's next
answered request from the second cycle after the take. The top registers
``reply_valid`` before its X stage, because the path from the fill to every
bank's input register crosses the die. When the registered copy of
``reply_valid[P]`` is high and no slot of port P is reserved yet, the top
issues nothing from port P in that X cycle and takes the reply at R, five
cycles later. It ignores the registered copy in the two cycles after a
take.

4.4 Commands
------------

``inv_accept`` is a one-cycle pulse from the sequencer when an invalidate
starts. The fill poisons every walk whose refill has not been driven on
rf_* by the end of that cycle, which includes a walk whose slot is taken in
the cycle of the pulse. The sequencer issues the first step at X no earlier
than two cycles after the pulse, so every refill driven before it is
written first. ``poison_busy`` is high while a poisoned walk has not been
answered in full; it is valid from the third cycle after the pulse.

``alloc_req`` holds ``alloc_index`` and ``alloc_data`` until the one-cycle
``alloc_done``. The fill takes every slot with ``alloc_take`` for one cycle
and writes all four copies at the end of the second cycle after it, at the
edge where the lookups of that X cycle would have read them. After a core
reset the fill zeroes all 256 entries in the same way before it raises
``ready``.

5. Top
======

The top keeps one credit count for the 32 queue entries. It starts at 32
after a core reset, falls by one for each lookup issued, and rises by one for
each ``c_valid`` with ``c_hit`` from a bank, in the cycle in which it is
seen, and for each reply taken at R. A
bank issues a lookup only when a credit is left for it after the banks with
lower numbers that want one in that cycle have taken theirs. A hit is seen four cycles after its X
stage, so lookups in flight hold at most 16 credits.

The invalidate sequencer reports a command complete when its last step is
issued, ``poison_busy`` is low, and six cycles have passed since the last
step, by which time every lookup issued up to that step has delivered its
response or presented its miss to the queue.

The core reset is synchronized in the top and sent to every partition from a
register, so ``rst_n`` of a partition is synchronous to ``clk``.

6. Port budgets
===============

Each group of partition ports gives a share of the clock period to the logic
outside the partition, counted from the mean clock arrival over the
partition's registers, and keeps the rest inside. The minimum input and
output delays are zero. The shares hold in functional and shift mode alike.
At the 943 ps core period, 75% is 707.3 ps, 50% is 471.5 ps and 35% is
330.1 ps. Every input, ``clk`` included, is driven by a
``BUFx4f_ASAP7_75t_L``, and each output drives the load given.

The groups are set in the port budgets section of each partition's
functional and shift constraints (tlb_bank_func.sdc, tlb_bank_shift.sdc,
tlb_fill_func.sdc and tlb_fill_shift.sdc), under the names in the first
column. The A1 constraints source them unchanged, and each partition's
sign-off configuration holds the same shares. The reasons for the figures
are given in the Wooler-TLB specification, section 10.3.

The bank's budgets are given below.

============== ===== ================================= ======= ====== ===================
Group          Dir   Ports                             Outside Inside Driver or load
============== ===== ================================= ======= ====== ===================
stage_in       in    ``lk_*``, ``inv_*``, ``rf_*``     75%     25%    BUFx4f_ASAP7_75t_L
reset_in       in    ``rst_n``                         50%     50%    BUFx4f_ASAP7_75t_L
scan_in        in    ``scan_en``, ``scan_in``          50%     50%    BUFx4f_ASAP7_75t_L
response_out   out   ``a_*``                           75%     25%    8 fF
result_out     out   ``c_*``                           75%     25%    8 fF
scan_out       out   ``scan_out``                      50%     50%    8 fF
============== ===== ================================= ======= ====== ===================

The fill's budgets are given below. The fill drives its refill broadcast
twice from one register, ``rf_west_*`` on its west edge for banks 0 and 2
and ``rf_east_*`` on its east edge for banks 1 and 3, with ``rf_valid``
beside each bank's other pins. Its refill outputs drive 30 fF, because
each of their nets runs the length of a channel to two banks at the top.

============== ===== ================================= ======= ====== ===================
Group          Dir   Ports                             Outside Inside Driver or load
============== ===== ================================= ======= ====== ===================
stage_in       in    ``lk_*``, ``reply_take``,         75%     25%    BUFx4f_ASAP7_75t_L
                     ``wq_credit``, ``pte_valid``,
                     ``pte_data``, ``inv_accept``,
                     ``alloc_req``, ``alloc_index``,
                     ``alloc_data``
result_in      in    ``c_*``                           35%     65%    BUFx4f_ASAP7_75t_L
reset_in       in    ``rst_n``                         50%     50%    BUFx4f_ASAP7_75t_L
scan_in        in    ``scan_en``, ``scan_in``          50%     50%    BUFx4f_ASAP7_75t_L
stage_out      out   ``rf_*``                          75%     25%    30 fF
stage_out      out   ``ready``, ``a_line``,            75%     25%    8 fF
                     ``slot_take``, ``alloc_take``,
                     ``reply_valid``, ``reply_data``,
                     ``wq_valid``, ``wq_data``,
                     ``pte_credit``, ``poison_busy``,
                     ``alloc_done``, ``drop_count``
scan_out       out   ``scan_out``                      50%     50%    8 fF
============== ===== ================================= ======= ====== ===================
