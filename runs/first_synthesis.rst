=========================
First synthesis
=========================

The first synthesis of every level at full size, at the slow corner with
LVT and RVT cells and registers kept, was run on commit ``d888a78`` (bank and
top) and ``24ed840`` (fill) by ``make synth``. The figures below are read
from ``build/synth/LEVEL/cells.txt``; the areas include the macros.

============ ======== ========== ============ ============= ===============
Level        Cells    Registers  Area (um2)   Plan (cells)  Placed cells
============ ======== ========== ============ ============= ===============
tlb_bank     11,435   2,906      3,925        23,000        15,656
tlb_fill     31,846   7,330      6,346        18,000        43,688
wooler_tlb   10,263   2,742      1,595        12,000        28,052
============ ======== ========== ============ ============= ===============

The placed counts are the flow's instance counts after placement and
repair (``3_6_place_repair_timing``), taps, scan-enable buffers and tie
cells included. The top's own count is dominated by the taps of its large
die.

Unique logic is 53,544 cells against the plan's 53,000, but it is spread
differently. The bank is half its planned size, because its 512 valid flops
and 16 large-page entries are fewer cells than the plan's per-register
estimate allowed for. The fill is 1.8 times its plan: every miss-queue
entry and walk record can be written from any of the four banks, and those
write selectors and the 32-entry merge compare cost about 12,000 cells.

Placed, the design comes to 4 x 15,656 + 43,688 + 28,052 = 134,364
instances with taps, and roughly 120,000 without them, against the planned
122,000. LP_ENTRIES is therefore kept at 16: 24 entries add 2,100 cells to
every bank (13,259 cells in a bank trial), which would move the total
further from the plan.

The floorplan follows the real areas. The fill spine grows from the plan's
40 x 179 um to 74 x 180 um and the bank shrinks from 116 x 83.5 um to
101 x 84 um, which keeps the top at 1.60:1 (320 x 201 um). The top later
grew to 340 x 212.5 um, still 1.60:1, when its north and south strips were
widened to 16 um for the response crossbar (runs/top-9.rst).
