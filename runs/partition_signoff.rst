=========================================================
Partition sign-off at 6a626ba: bank-4 and fill-10 rebuilt
=========================================================

Both partitions were laid out again from a clean build folder at
``6a626ba`` (synthesis, floorplan, placement, clock tree, routing, GDS and
views, four threads for the bank and eight for the fill), and each got a
whole recorded sign-off run (``signoff run signoff/LEVEL.toml --record``).
The flow and the partitions' RTL are those of bank-4 and fill-10, and the
routed databases came out the same. The bench is the one of ``6a626ba``,
which the partitions' runs also read, since they are tested where they
stand in the top.

Both runs end in SIGNOFF PASS::

    SIGNOFF PASS tlb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tlb_fill: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The table gives the main figures of each run.

=============================== ============ ============
Figure                          tlb_bank     tlb_fill
=============================== ============ ============
setup WNS, func, SS             +5.2 ps      +6.3 ps
hold WNS, FF, 5 ps uncertainty  +6.4 ps      +3.0 ps
clock slew                      39.3 ps      47.2 ps
port-register skew              14.0 ps      18.1 ps
static IR drop                  0.42 %       0.27 %
DRC and router markers          0 and 0      0 and 0
lines and branches covered      100 %        100 %
mutants caught                  29 of 30     27 of 30
placed cells                    15,565       46,583
=============================== ============ ============

The runs took 31 minutes (bank) and 52 minutes (fill) side by side, four
jobs each. runs/signoff.csv holds their recorded figures.
