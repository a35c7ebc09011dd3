========================
Wooler-TLB interface
========================

Wooler-TLB is the shared second-level TLB of a GPU memory management unit.
It answers translation misses from eight first-level TLBs, sends its own
misses to the page walker, and returns with every translation the
compression-tag (comptag) line address of the page. Two copies are placed on
a GPU. This document gives what is seen at the ports and registers, fully
enough to build a testbench from.

1. Ports
========

1.1 Clocks, resets and scan
---------------------------

The block has two clocks that are asynchronous to each other. Each reset is
active low and may be asserted and released at any time relative to its
clock. It is synchronized inside the block.

=============== ===== ====== ===============================================
Port            Dir   Width  Description
=============== ===== ====== ===============================================
clk             in    1      Core clock, 1.06 GHz (period 0.943 ns)
rst_n           in    1      Core reset, shared with the walker and L1 TLBs
hclk            in    1      Fabric clock for AHB-Lite, 400 MHz
hresetn         in    1      Fabric reset
scan_en         in    1      Scan shift enable, low in functional mode
scan_in         in    25     Scan chain inputs
scan_out        out   25     Scan chain outputs
=============== ===== ====== ===============================================

Scan chains 0 to 15 belong to the banks (four each, bank 0 first), chains 16
to 19 to the fill partition, chains 20 to 23 to the top's core-clock
registers and chain 24 to its fabric-clock registers. In shift mode both
clocks run at 100 MHz.

1.2 Client ports
----------------

Each of the eight ports (P = 0 to 7) carries requests in and responses out.

================== ===== ====== ============================================
Port               Dir   Width  Description
================== ===== ====== ============================================
cliP_req_valid     in    1      Request valid
cliP_req_ready     out   1      Request ready, driven by a register
cliP_req_data      in    72     Request word (section 2.1)
cliP_rsp_valid     out   1      Response valid, one cycle per response
cliP_rsp_data      out   96     Response word (section 2.2)
================== ===== ====== ============================================

A request is accepted at a rising edge of ``clk`` where valid and ready are
both high. The requester keeps valid high and data stable until then. Ready
may fall in the cycle after an acceptance while the port's queue fills, and
a port that is offered a request in every cycle and whose requests are
issued in every cycle keeps ready high.
Responses have no ready. The L1 TLB reserves a slot for every miss that it
sends, so the block never waits on a response. Every accepted request gets
exactly one response, on the port that sent it. Responses to one port may
return out of order, and the client tag identifies them. A port gives at
most one response per cycle.

1.3 Walker link
---------------

================== ===== ====== ============================================
Port               Dir   Width  Description
================== ===== ====== ============================================
wlk_req_valid      out   1      Walk request valid
wlk_req_ready      in    1      Walk request ready
wlk_req_data       out   64     Walk request word (section 2.3)
wlk_pte_valid      in    1      PTE return valid
wlk_pte_ready      out   1      PTE return ready, driven by a register
wlk_pte_data       in    128    PTE return word (section 2.4)
================== ===== ====== ============================================

Both directions transfer at a rising edge where valid and ready are both
high. The block holds ``wlk_req_valid`` and its data until the transfer. The
walker may return PTEs in any order, and at any time after the request.

1.4 AHB-Lite slave
------------------

The slave runs on ``hclk``. It follows AHB-Lite with zero wait states for an
OKAY response and the usual two-cycle ERROR response. Only a transfer that
arrives as the fabric reset ends is held with wait states (section 6).

================== ===== ====== ============================================
Port               Dir   Width  Description
================== ===== ====== ============================================
ahb_hsel           in    1      Slave select
ahb_haddr          in    32     Address; bits 11 to 0 are decoded
ahb_htrans         in    2      Transfer type
ahb_hwrite         in    1      Write
ahb_hsize          in    3      Transfer size; only 2 (word) is accepted
ahb_hburst         in    3      Burst type; not used
ahb_hprot          in    4      Protection; not used
ahb_hwdata         in    32     Write data
ahb_hready         in    1      Bus ready
ahb_hrdata         out   32     Read data
ahb_hreadyout      out   1      Slave ready
ahb_hresp          out   1      Slave response, 1 for ERROR
================== ===== ====== ============================================

2. Word formats
===============

Reserved bits are driven low by the block and ignored by it.

2.1 Request word
----------------

======= ============ ====================================================
Bits    Field        Description
======= ============ ====================================================
48:0    va           Virtual address
56:49   context      Address-space context
68:57   client_tag   Returned unchanged in the response
71:69   access       Access type: bit 0 read, bit 1 write, bit 2 atomic
======= ============ ====================================================

2.2 Response word
-----------------

======= ============ ====================================================
Bits    Field        Description
======= ============ ====================================================
46:0    pa           Physical address (section 3.2)
47      page_size    0 for a 64 KB page, 1 for a 2 MB page
55:48   kind         Page kind, from the PTE
58:56   perm         Permissions, from the PTE: bit 0 read, bit 1 write,
                     bit 2 atomic
59      fault        Fault (section 3.3)
83:60   line         Comptag line address (section 3.4)
95:84   client_tag   The request's client tag
======= ============ ====================================================

2.3 Walk request word
---------------------

======= ============ ====================================================
Bits    Field        Description
======= ============ ====================================================
32:0    va           va[48:16] of the missing request
40:33   context      Context of the missing request
43:41   access       Access type of the first request that missed
48:44   walk_id      Walk identifier, returned in the PTE
63:49   reserved
======= ============ ====================================================

2.4 PTE return word
-------------------

======= ============ ====================================================
Bits    Field        Description
======= ============ ====================================================
4:0     walk_id      Identifier of the walk answered
5       page_size    0 for a 64 KB page, 1 for a 2 MB page
36:6    ppn          Physical page number, pa[46:16]; for a 2 MB page
                     only ppn[30:5] is used
44:37   kind         Page kind
47:45   perm         Permissions
48      fault        No valid translation exists for the page
64:49   offset       The page's comptag offset, in 64 KB lines
127:65  reserved
======= ============ ====================================================

The PTE's fault bit does not depend on the access type of the walk. The
permission check against each request's own access type is made by the
block (section 3.3).

2.5 Allocator entry
-------------------

======= ============ ====================================================
Bits    Field        Description
======= ============ ====================================================
23:0    base         Comptag base line of the context
30:24   reserved
31      enable       Comptag lines are allocated for this context
======= ============ ====================================================

3. Translation
==============

3.1 Lookup and walk
-------------------

A request is looked up in bank va[17:16]. A 64 KB page is held in that bank's
4-way set va[24:18] under the tag {context, va[48:25]}. A 2 MB page is held
in the large-page array of every bank under the tag {context, va[48:21]}. A
request that hits in both arrays uses the large-page entry.

A request that misses waits in the miss queue. The first miss to a 64 KB
granule {context, va[48:16]} sends one walk. Later misses to the same granule
wait on that walk, and every one of them is answered from its PTE. A lookup
that was already in the pipeline when a walk's refill was written, and that
misses on the walk's granule, also waits on that walk and sends no second
walk. Two walks for one granule are therefore never outstanding together,
unless the first was poisoned by an invalidate (section 5).

A walk that returns a 64 KB page writes one entry of its bank. The entry's
way is the lowest-numbered invalid way of the set, or, when all four are
valid, the victim of the set's tree pseudo-LRU. The tree has three bits: b0
chooses the half (0 for ways 0 and 1, 1 for ways 2 and 3), b1 the way in the
lower half (0 for way 0) and b2 the way in the upper half (0 for way 2). A
hit on a way, and a refill into it, set the bits on the way's path to point
away from it. The bits of a set are undefined after reset and are first
used only when all four ways are valid, by which time every way has been
refilled. A large-page refill replaces an entry that holds the same page,
else the lowest-numbered invalid entry, else the entry that a round-robin
pointer names. The pointer starts at entry 0 after a core reset and
advances by one, modulo the 16 entries, for every large-page refill into a
full array that holds no entry of the same page. A 2 MB page is
written into the large-page array of all four banks at once, and replaces an
entry that holds the same 2 MB page. Each 64 KB granule of a 2 MB page that
misses walks once, so one 2 MB page can be walked several times. A PTE with
the fault bit set is written like any other, and later hits return the same
fault bit.

3.2 Physical address
--------------------

For a 64 KB page, pa = {ppn[30:0], va[15:0]}. For a 2 MB page,
pa = {ppn[30:5], va[20:0]}.

3.3 Fault
---------

The response's fault bit is the PTE's fault bit, or'ed with a permission
miss: fault = pte_fault | ((access & ~perm) != 0). It is computed for every
response, hit or walk reply, from that request's own access type. Two
requests that wait on one walk can therefore get different fault bits.

3.4 Comptag line
----------------

The allocator table has 256 entries, indexed by context. A kind is
compressible when kind[7] is 1. For a compressible kind and an enabled
entry, line = base + offset + (page_size ? va[20:16] : 0), modulo 2^24.
Otherwise the line is zero. The same rule is used for a hit and for a walk
reply, with the allocator table as it stands when the request reads it, so a
hit returns the line that a fresh walk would give.

4. Registers
============

The registers sit on AHB-Lite at byte offsets from the block's base. The
block decodes ahb_haddr[11:0]. Only word transfers (hsize 2) to word-aligned
offsets are accepted. Any other transfer, an unmapped offset and a write to a
read-only register get an ERROR response and change nothing.

======== ============ ===== ================================================
Offset   Name         Type  Description
======== ============ ===== ================================================
0x000    ID           RO    0x574C_0100
0x004    STATUS       RO    Bit 0 core_ready, bit 1 busy
0x008    CMD_CTX      RW    Bits 7:0 context of the next command
0x00C    CMD_VA_LO    RW    va[47:16] of the next command
0x010    CMD_VA_HI    RW    Bit 0 va[48] of the next command
0x014    ALLOC_DATA   RW    Allocator entry of the next command
0x018    CMD          WO    Bits 2:0 start a command (section 4.1)
0x01C    DROPPED      RO    Bits 7:0 count of dropped PTEs, modulo 256
======== ============ ===== ================================================

ID, STATUS and the four argument registers are fabric registers. They are
reset by ``hresetn`` to zero (ID excepted) and are accessible at any time.
CMD and DROPPED are core registers. An access to either gets an ERROR response
while STATUS.core_ready is 0. A read of CMD gets an ERROR response. Bits that
a register does not define read as zero and are ignored on write.

STATUS.core_ready is 1 when the core is out of reset and the allocator table
has been zeroed (section 6). STATUS.busy is 1 from a write to CMD that starts
a command until the command is complete and the command handshake between
the clock domains is idle again, a few ``hclk`` cycles later.

4.1 Commands
------------

A write to CMD while STATUS.busy is 1 gets an ERROR response and is dropped.
Otherwise the written opcode starts a command with the argument registers as
they stand at that write. An opcode of 0 or 5 to 7 starts nothing and gets
OKAY.

====== ================ ====================================================
Code   Command          Action
====== ================ ====================================================
1      invalidate all   Every entry of every bank
2      invalidate ctx   Every entry whose context is CMD_CTX
3      invalidate page  Every 64 KB entry in set va[24:18] of bank
                        va[17:16], and every 2 MB entry that holds
                        {CMD_CTX, va[48:21]}, for va = CMD_VA
4      allocator write  Allocator entry CMD_CTX is written with ALLOC_DATA
====== ================ ====================================================

An invalidate may remove more entries than it names, but never fewer. When an
invalidate starts, every walk whose refill has not been written yet is
poisoned. A poisoned walk's PTE still answers every request that waits on it,
and is never written into a bank. The invalidate is complete when every
named entry is gone, every poisoned walk has returned and been answered, and
every lookup that was in the pipeline has left it. From then on, a request
accepted on a client port for an address that the invalidate names is
answered from a walk that was sent after the invalidate started, or from an
entry that such a walk wrote.

An allocator write changes the four allocator copies at one clock edge. Every
response uses the allocator entry either wholly from before or wholly from
after the write. A request accepted after the command is complete uses the
new entry.

5. Collisions and order
=======================

The outcome is given below wherever requests meet on one address or
resource.

=============================================== ============================
Case                                            Outcome
=============================================== ============================
Two ports send requests to one page in one      Both are answered. If they
cycle                                           miss, one walk is sent. The
                                                order of the responses is
                                                free.
Two ports send requests to one bank in one      The bank takes one per
cycle                                           cycle, in round-robin order
                                                over the ports. The other
                                                waits at its port.
A lookup and a refill meet on one set           The lookup hits or misses.
                                                If it misses on the refill's
                                                granule it waits on that
                                                walk. No second walk is
                                                sent and no granule is held
                                                twice in a set.
A refill replaces the entry that a lookup hits  The lookup returns the old
in the same cycle                               entry or misses.
An invalidate starts while a walk is            The walk is poisoned: its
outstanding, or its PTE has been accepted but   requests are answered from
its refill not written                          the PTE, and nothing is
                                                written.
An invalidate step and a refill meet on one     The entry is left invalid.
entry in one cycle
An allocator write meets lookups and walk       Each response uses the old
replies                                         or the new entry wholly.
A miss reply and a hit are due at one port      Both are delivered, in
                                                either order. The reply
                                                takes the next free
                                                response cycle of the port.
A PTE arrives whose walk_id has no              It is accepted, dropped and
outstanding walk                                counted in DROPPED.
A write to CMD while a command is busy          ERROR, dropped.
=============================================== ============================

A miss reply is never held back without bound by the port's own hits. With
``wlk_req_ready`` and ``wlk_pte_valid`` prompt and no allocator write
pending, a reply leaves its port within 26 + 8k cycles of the acceptance of
its PTE, where k is the number of other miss replies that leave the same port
in that time. A port's miss replies leave one at a time, the oldest answered
request first.
The 26 cycles are the PTE buffers (2), decode and the bank slot (3), the
refill broadcast register (1), the allocator read and line adder (3),
building up to eight replies of one PTE one port per cycle (8), the reply
register (1), the reserved response slot from the registered reply valid
to R (6), the output register (1) and one cycle of margin. Each reply that
leaves the same port ahead of it adds at most 8 cycles: the reservation and
its five cycles to R, and the two cycles after the take in which the top
ignores the registered reply valid.

6. Resets
=========

Each reset acts on its own domain only.

Each reset is synchronized to its own clock by two registers, so it takes
effect at the third rising edge of that clock after it falls and ends at the
third after it rises. A transfer offered between the fall and the third edge
is handled as usual and then forgotten with everything else.

While the core reset is in effect, and until the allocator table has been
zeroed after it, every ``cliP_req_ready`` is low, ``wlk_pte_ready`` is low, and every
``cliP_rsp_valid`` and ``wlk_req_valid`` is low. Requests, walks and PTEs
from before the reset are forgotten: the walker and the L1 TLBs share this
reset, so none of them is answered. Every TLB entry is invalid afterwards and
every allocator entry is zero. The zeroing takes 256 core cycles and ends no
later than 300 core cycles after ``rst_n`` rises. DROPPED returns to 0, and
the fabric registers keep their values. STATUS.core_ready falls within 4
``hclk`` cycles of ``rst_n`` falling and rises within 4 ``hclk`` cycles of
the client readies rising. A command that was busy is abandoned
(STATUS.busy falls) within 8 ``hclk`` cycles.

While the fabric reset is in effect, ``ahb_hresp`` is 0, and ``ahb_hreadyout``
is 1 except while a transfer is held as below. The fabric registers return to their reset values. An AHB-Lite transfer
whose address phase is sampled at the first, second or third rising edge of
``hclk`` after ``hresetn`` rises is held with wait states until the reset has
ended, and is then carried out. Its data phase ends with its normal response
at the fifth rising edge after the rise, or at the sixth for an ERROR, whose
response takes AHB-Lite's two cycles, so a master that leaves reset with
``hresetn`` loses no transfer. A transfer sampled at or after the edge at
which the reset takes effect while ``hresetn`` is low comes only from a
master that does not share ``hresetn``, which AHB-Lite does not allow. The
slave holds it for two cycles with ``ahb_hreadyout`` low and then drops it. Lookups, walks and
replies go on unchanged. A command whose CMD write completed at least one
``hclk`` cycle before ``hresetn`` falls is carried out in full, and only its
completion is not reported. One written later may be dropped.

In the first cycle after either reset ends, an access is handled normally: a
client request waits for ``cliP_req_ready``, and an AHB-Lite transfer gets
its normal response.

7. Throughput and latency
=========================

The four banks each take one lookup per cycle, so the block answers four
lookups per cycle when requests are spread over the banks. A hit with no
other request to its bank and none ahead of it at its port is answered eight
cycles after its acceptance when a miss-queue credit is free for it and no
walk reply, invalidate step, allocator write or due miss reply of its port
takes its issue cycle. Accepted at the edge that ends cycle 0, such a hit is
issued to its bank in cycle 2 and has ``cliP_rsp_valid`` high in cycle 8.

The testbench's workload run measures both. Its measured phase holds a valid
request on all eight ports in every cycle, two ports stream to each bank, and
every lookup hits. It prints ``FIGURE lookups_per_kcycle N``, the responses
delivered per 1000 core cycles over a fixed window of that phase, and
``FIGURE hit_latency_max N``, the largest count of cycles from acceptance to
response for a hit that meets the conditions above. The specification's
limits are at least 4000 and at most 8.
