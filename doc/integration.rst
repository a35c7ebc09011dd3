================================
Wooler-TLB integration notes
================================

1. Block
========

Wooler-TLB is delivered as one hardened block, ``wooler_tlb``, with four bank
partitions and one fill partition inside it. Its outline is 364.986 by
229.230 um (1.59:1), derived in the Wooler-TLB specification, section 9.4.
Eight GPC-side L1 TLBs connect to its client ports, the page walker to its
walker link, and the fabric to its AHB-Lite slave. The ports, formats and
registers are specified in the Wooler-TLB interface document, and the
design in the Wooler-TLB specification.

The client ports run along the north edge (ports 0 to 3, west to east) and
the south edge (ports 4 to 7), each port's request and response pins
together. The walker link is on the west edge, in its lower half, and
AHB-Lite on the east edge. Scan ports are on the west edge, except those of
chains 4 to 7, 12 to 15 and 24, which are on the east edge. Signal pins
stand on M4 on the west and east edges and on M5 on the north and south
edges.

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

The reset width of section 3.2 and the ``hclk`` cycle counts of the
Wooler-TLB interface, section 6, hold at the functional frequencies in the
table. Either clock may run slower, in any ratio, if each reset is held for
four cycles of the slower clock.

Both clocks must run while either reset is asserted, because every register
in the block is reset synchronously and the resets take effect only at clock
edges. Both clocks also run in shift mode.

Only ``clk`` enters the partitions. Each bank and the fill take it at a pin
of their own, and the top's clock tree balances those pins against its own
registers by the insertion delay that each partition's timing model gives.
``hclk`` clocks the top's fabric logic alone.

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
                                   values. A command written shortly before
                                   the reset may be dropped. An earlier one is
                                   carried out, unreported.
================================== =============================================

Software must therefore wait for STATUS.core_ready before it writes the
allocator table, and must write the table again after every core reset. The
exact figures are in the Wooler-TLB interface, section 6.

3.3 Partition resets
--------------------

Neither reset reaches a partition from the block's ports. ``rst_n`` is
synchronized in the top, and every partition's ``rst_n`` is driven by a
register of the top on ``clk``. It is therefore timed as a data input of
the partition, with half of the period left to the reset tree inside (the
Partition interfaces document, section 6). ``hresetn`` stays in the top's
fabric logic.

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
level, in straps 1.6 um wide, with one strap of each rail every 5.4 um on
both layers. The M9 straps run north to south over the height of the
outline and are the block's supply pins. The GPU's grid connects to them
from bump points on a regular pitch. The block's IR drop was analyzed with
the bumps of each rail 21.6 um apart across the straps and 36 um apart
along them, and a sparser pitch must be analyzed again.

The partitions inside keep their grids at or below M6, where their supply
pins stand as horizontal straps at a 5.4 um pitch. The top joins them with
M7 straps over each partition, through M6 to M7 vias. The block routes
signals up to M7, so M8 and M9 over the block carry only power.

The block is designed for a static IR drop of 3% per rail, shared as 2% for
its top grid and 1% inside each partition. The drop of the GPU's own grid
comes on top of that figure and must be budgeted by the GPU. The figures for
macro power and the grid are given in the Wooler-TLB specification, section
9.7. Under the testbench's sustained workload at TT the block draws
118.3 mW, of which its SRAMs draw 103.8 mW (section 9.8 there). Each SRAM is
clocked only in the cycles that use it, so the power follows the lookup
and refill rate.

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
10.3 there, and the Partition interfaces document, section 6) are internal.
They are met inside the hardened block and place no demand on the
integrator.

The client response ports have no ready. Every L1 TLB must reserve a
response slot for each miss that it sends, as the Wooler-TLB interface
states in section 1.2.

7. Hand-off views
=================

7.1 Folders
-----------

Each revision (A0 and A1) is handed off at every level, the block and each
partition, in a folder of its own (for example build/handoff/a0/wooler_tlb
or build/handoff/a1/tlb_bank). ``make handoff`` builds all six folders, and
``make handoff-a0`` or ``make handoff-a1-tlb_fill`` builds a part of them.
Every folder is complete on its own and holds the views below, named after
its level. The target fails when any of them is missing or empty.

======================== =====================================================
View                     Contents
======================== =====================================================
LEVEL.gds                The layout. The block's is merged with the layouts
                         of its partitions.
LEVEL.lef                The abstract: outline, signal and supply pins,
                         blockages
LEVEL.v                  The routed netlist without physical-only cells. The
                         block's carries the partitions' modules after its
                         own.
LEVEL_slow.lib           Timing model at the slow corner (SS, 0.63 V, 100 C)
LEVEL_typical.lib        Timing model at the typical corner (TT, 0.70 V,
                         25 C)
LEVEL_fast.lib           Timing model at the fast corner (FF, 0.77 V, 0 C)
LEVEL_slow.spef          Extracted parasitics of the level's own nets, slow
                         corner
LEVEL_typical.spef       The same, typical corner
LEVEL_fast.spef          The same, fast corner
LEVEL_func.sdc           Functional constraints of the revision
LEVEL_shift.sdc          Scan shift constraints of the revision
======================== =====================================================

Setup is judged at the slow corner and hold at the slow and fast corners, as
in the Wooler-TLB specification, section 10.1.

7.2 Sources
-----------

Every view of a folder comes from the routed database of its level and
revision. For A0 that is the final database of the layout flow, and for A1
the database that the ECO of the Wooler-TLB specification, section 11,
leaves. A1 differs from A0 only by that ECO. Its pins, outline, macros and
grid are those of A0, so the abstracts keep their pins and outlines.

After their repair, the A1 partitions take threshold-voltage swaps: a
cell on a path short of setup, or driving a pin near the transition limit,
takes its faster twin of the same outline and pins (RVT to LVT, LVT to
SLVT). The A1 fill holds 158 SLVT cells (0.32 % of its cells) and the A1
bank none. The A1 netlists and GDS therefore name SLVT cells of the
kit's 7.5-track library, and a parent that reads them, for simulation,
flat timing or its own layout checks, loads the SLVT libraries and
layouts beside the RVT and LVT ones.

The parasitics and the timing model of each corner are written in a session
that loads that corner's libraries alone. With several corners loaded, the
fast model took the slow corner's clock-to-output and hid hold misses at the
parent. The kit has one set of extraction rules, so the three parasitics
files of a level hold the same values, and the corners differ in their cell
libraries only.

Each timing model holds the level's port checks and arcs, the insertion
delay of each clock and the pin limits. It is written from the level's base
functional constraints with their driving cells left out, because the model
would otherwise count the clock port's driver into every arc. Scan enable
is left free, so that the model holds the shift arcs beside the functional
ones. The A1 models are written from the same base constraints, and the
parent applies A1's 10 ps hold uncertainty and 100 ps transition limit,
which the A1 constraint files carry.

The constraint files hold the revision's constraints as the timer reads
them on the routed layout and its parasitics. Each port budget counts from
the register clock pin nearest the mean clock arrival over all three
corners, and the file names that pin. The files therefore read on the
level's netlist without any other file.

The block's abstract closes M1 to M9 over its whole outline, so the parent
routes nothing across the block. A partition's abstract closes M1 to M5,
and M6 except for the reserve bands of the Wooler-TLB specification,
section 9.6. It leaves a 1 um margin open at the edge, where its pins stand,
and lists the routed cuts in that margin as blockages.

The A1 stepping keeps each partition's edge margin as A0 left it, since
the parent's A0 wires reach the pins there. The partitions' A1 repair
splits no port net, and closes the free space of the margin with routing
blockages while it routes, so that its new wires stay inside. Where the
router still moves a wire within the margin, the A1 abstract holds a shape
that the A0 abstract did not, and the A1 top routes each of its own nets
that comes within 0.2 um of such a shape again, around it, before its own
repair. A parent that reuses its A0 routing with the A1 partitions needs
the same step: compare the two abstracts' obstructions, and route again the
nets near the new ones.

7.3 Partitions in the block
---------------------------

The bank's die is 100.764 by 84.51 um and the fill's 74.412 by 180.9 um.
The partitions are placed in the block as listed below, with the origin of
each at its lower left corner.

========== ========== ===================== ===========
Instance   Level      Origin (um)           Orientation
========== ========== ===================== ===========
u_bank0    tlb_bank   (32.508, 120.150)     R0
u_bank1    tlb_bank   (231.444, 120.150)    MY
u_bank2    tlb_bank   (32.508, 23.760)      MX
u_bank3    tlb_bank   (231.444, 23.760)     R180
u_fill     tlb_fill   (145.152, 23.760)     R0
========== ========== ===================== ===========

The partitions' abstracts and timing views in their folders are the ones on
which the top of the same revision was laid out and timed, and the block's
folder is written on them. At each corner the top is timed with the
partitions' models of that corner. The clock tree and the grid reach the
partitions as sections 2 and 5 describe, and the partitions' layouts are
merged into the block's GDS. The A1 top takes the partitions' A1 views and
layouts.

The block's netlist instantiates the partitions by their module names,
``tlb_bank`` and ``tlb_fill``. Its parasitics cover the top's own nets, so
a flat analysis of the block reads each partition's parasitics from that
partition's folder onto each of its instances.

7.4 Open items
--------------

The macros have a typical timing view only, which is used at every corner.
Every arc into or out of a macro in the slow and fast models is therefore an
estimate (the Wooler-TLB specification, section 10.1).

The block's model leaves out the exceptions that name an end point, such as
the bounds on the crossings between ``clk`` and ``hclk``. A path that such an
exception relaxes is held to the full clock relation in the model, which
can only make the model tighter than the block's own timing.

The netlists carry no supply connections and no physical-only cells. They
serve simulation and timing. A parent's layout-versus-schematic check needs
a netlist with supplies, which the hand-off does not include yet.

The hand-off target checks that every view is present and not empty. It
does not time the parent on the views against the block's flat timing.

8. Two copies per GPU
=====================

The GPU carries two copies of the block, one per die half. Both are the same
hardened block. Each copy has its own client ports, walker link, AHB-Lite
slave and resets, and the two share no state.

Software must treat them as two TLBs. The allocator table is written into
both copies, and every invalidate is sent to both, with completion awaited
on each. Each copy decodes ``ahb_haddr[11:0]``, so the fabric gives each a
4 KB window of its own. Both copies report the same ID.
