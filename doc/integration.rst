================================
Wooler-TLB integration notes
================================

1. Block
========

Wooler-TLB is delivered as one hardened block, ``wooler_tlb``, with four bank
partitions and one fill partition inside it. Its outline is 339.984 by
212.49 um (1.60:1), derived in the Wooler-TLB specification, section 9.4. Eight GPC-side L1 TLBs
connect to its client ports, the page walker to its walker link, and the
fabric to its AHB-Lite slave. The ports, formats and registers are specified
in the Wooler-TLB interface document, and the design in the Wooler-TLB
specification.

The client ports run along the north edge (ports 0 to 3, west to east) and
the south edge (ports 4 to 7), each port's request and response pins
together. The walker link is on the west edge, in its lower half, and
AHB-Lite on the east edge. Scan ports are on the west edge, except those of chains 4 to 7,
12 to 15 and 24, which are on the east edge.

2. Clocks
=========

The block takes two clocks that have no phase relation. No clock is divided
or generated inside the block for a port.

======== ============ ========== ================================================
Clock    Functional   Shift      Ports timed to it
======== ============ ========== ================================================
clk      1.06 GHz     100 MHz    cli*, wlk_*, scan chains 0 to 23
hclk     400 MHz      100 MHz    ahb_*, scan chain 24
======== ============ ========== ================================================

Both clocks must run while either reset is asserted, because every register
in the block is reset synchronously and the resets take effect only at clock
edges. Both clocks also run in shift mode.

3. Resets
=========

3.1 The shared core reset
-------------------------

``rst_n`` must be the MMU's core reset, the same reset that the page walker
and the eight L1 TLBs receive. The block forgets every request and walk that
it accepted before the reset, and answers none of them. If the walker were
not reset with it, a PTE for a walk from before the reset could return after
it and answer a new walk that reused the same walk ID, and the block would
write the old page's translation under the new page's tag. If an L1 TLB were
not reset with it, that TLB would wait for responses that never come. The
block also drops and counts any PTE whose walk ID has no outstanding walk,
but that guard cannot tell an old PTE from a new one once the ID is reused.

``hresetn`` is the fabric reset of the AHB-Lite side and may be asserted on
its own. Lookups and walks go on through it.

3.2 Sequencing
--------------

The two resets may be asserted and released in either order and at any time
relative to their clocks. Each must stay asserted for at least four ``hclk``
cycles (10 ns), so that both clock domains of the block see it. After
``rst_n`` is released the block zeroes its allocator table and then raises
its client readies, within 300 core cycles. The events that software and the
clients see are listed below.

================================== =============================================
Event                              What follows
================================== =============================================
``rst_n`` released                 The allocator table is zeroed within 300 core
                                   cycles. Then the client ports become ready
                                   and STATUS.core_ready rises.
STATUS.core_ready low              CMD and DROPPED answer ERROR. ID, STATUS and
                                   the argument registers stay accessible.
``rst_n`` asserted alone           Every TLB entry is invalidated and a busy
                                   command is abandoned. Software must rewrite
                                   the allocator table after the zeroing.
``hresetn`` asserted alone         The fabric registers return to their reset
                                   values. A command already taken by the core
                                   is carried out, unreported.
================================== =============================================

Software must therefore wait for STATUS.core_ready before it writes the
allocator table, and must write the table again after every core reset. The
exact figures are in the Wooler-TLB interface, section 6.

4. Scan
=======

The block has 25 scan chains on ``scan_in[24:0]`` and ``scan_out[24:0]``,
with ``scan_en`` as the shift enable. Their numbering and clock domains are
given in the Wooler-TLB interface, section 1.1. Chain 24 is clocked by
``hclk`` and every other chain by ``clk``. In shift mode ``scan_en`` is high
and both clocks run at 100 MHz. In functional mode ``scan_en`` must be held
low. The longest chains are the fill's four, of about 1,870 flops, so one
load takes about 19 us at 100 MHz. The length of every chain is given in the
Wooler-TLB specification, section 8.

5. Power
========

The supplies are VDD and VSS. The block's grid runs on M8 and M9 at the top
level, and its supply pins stand on M9, where the GPU's grid connects to
them from bump points on a regular pitch. The partitions inside keep their
grids at or below M6. The block routes signals up to M7, so M8 and M9 over
the block carry only power.

The block is designed for a static IR drop of 3% per rail, shared as 2% for
its top grid and 1% inside each partition. The drop of the GPU's own grid
comes on top of that figure and must be budgeted by the GPU. The figures for
macro power and the grid are given in the Wooler-TLB specification, section
9.5.

6. Timing at the boundary
=========================

The block's ports give the shares of their clock period below to the logic
outside the block, counted from the mean clock arrival, with minimum delays
of zero. Each input is assumed to be driven by a ``BUFx4f_ASAP7_75t_L`` and
each output to drive 8 fF.

=============================== ======== ===============
Ports                           Clock    Outside share
=============================== ======== ===============
cli*                            clk      50%
wlk_*                           clk      40%
ahb_*                           hclk     45%
scan_en, scan chains 0 to 23    clk      40%
scan chain 24                   hclk     40%
=============================== ======== ===============

Every client and walker input is registered near its pin and every client
and walker output comes from a register, so the GPC side can take half of
the core period. The derivation is in the Wooler-TLB specification,
section 10.2. The budgets of the partition ports inside the block (section
10.3 there) are internal. They are met inside the hardened block and place
no demand on the integrator.

The client response ports have no ready. Every L1 TLB must reserve a
response slot for each miss that it sends, as the Wooler-TLB interface
states in section 1.2.

7. Hand-off views
=================

Each revision (A0 and A1) is handed off as the views below, all named after
the block.

======================== =====================================================
View                     Contents
======================== =====================================================
wooler_tlb.gds           The merged layout of the top and its partitions
wooler_tlb.lef           The abstract: outline, pins, M8 and M9 grid,
                         blockages
wooler_tlb_slow.lib      Timing model at the slow corner (SS, setup)
wooler_tlb_typical.lib   Timing model at the typical corner
wooler_tlb_fast.lib      Timing model at the fast corner (FF, hold)
wooler_tlb.v             The final Verilog netlist, partitions included
wooler_tlb.spef          Extracted parasitics of the top and partitions
wooler_tlb_func.sdc      Functional constraints of the block
wooler_tlb_shift.sdc     Scan shift constraints of the block
======================== =====================================================

A1 differs from A0 only by the ECO of the Wooler-TLB
specification, section 11. Its pins, outline, macros and grid are those of
A0, so the abstract keeps its pins and outline.

8. Two copies per GPU
=====================

The GPU carries two copies of the block, one per die half. Both are the same
hardened block. Each copy has its own client ports, walker link, AHB-Lite
slave and resets, and the two share no state.

Software must treat them as two TLBs. The allocator table is written into
both copies, and every invalidate is sent to both, with completion awaited
on each. Each copy decodes ``ahb_haddr[11:0]``, so the fabric gives each a
4 KB window of its own. Both copies report the same ID.
