===================================
bank-1: bank routed, first sign-off
===================================

The bank was taken from its repaired placement through the clock tree,
global and detailed routing, fill and GDS at commit e26f18c, and signed off
whole. Routing is clean (0 router markers, 0 global-route overflow), hold is
met at both corners and in both modes, and the clocks check passes. Four
findings decided the next run.

Macro clocks on a gated branch
==============================

The SRAM clock pins are taken off the clock net before the tree is built and
hung on the register tree after it. Hung straight on the nearest leaf net,
each macro pin (25 fF, as much as 40 register pins) slowed that leaf, and
the macros were clocked up to 160 ps after the earliest register::

    209.6   network latency x_set[6]$_DFF_P_/CLK
    369.7   network latency tag_half[0].u_rf.u_macro/rclk

Each macro then got a buffer of its own beside the nearest leaf buffer,
driven from that leaf's input net. The nearest leaf was however often one
behind a clock gate, which the equivalence check caught::

    fail macros: 10 of 734 macro inputs differ from the synthesised netlist:
    u_offset.u_macro/rclk, u_offset.u_macro/wclk, ...

Only leaf buffers reached from the clock port through buffers alone are now
candidates.

Constant outputs too weak for their load
========================================

Outputs that the RTL ties (a_rsp[60] and up) were driven by tie cells, which
give 272 ps of slew into the port's 8 fF at the slow corner::

    fail slew/func/SS: 25 pins over; worst a_rsp[82] 0.2719 ns (at most 0.15)

Each such port now gets a BUFx4f behind its tie cell after the tree.

Clock gate enables from the ports
=================================

The two port-driven clock gates miss setup by a margin that no tree removes::

    fail setup/func/SS: -0.042347 ns (at least 0), rf_valid to
    u_refill_gate.u_icg/ENA; 2 of 6601 endpoints miss, by 0.07376 ns in all

rf_valid and inv_valid arrive 75% of the period after the registers' mean
clock, and the gate wants its enable 64 ps ahead of its own clock, which
leads its 75 to 95 registers by the branch below it (about 150 ps). The logic
between pin and gate is two cells (48 ps). A tree skew limit of 70 ps with
60 ps on purpose took the worst from -63 to -56 ps at the tree; routing
brought it to -40 ps. The budget of these two ports is a constraint matter
and is reported, not mended in the layout.

Results
=======

The figures below are the flow's own extracted timing at the final stage.

============================ ============ ============
Figure                        bank-cts-1   bank-1
============================ ============ ============
setup WNS, slow (ps)          -63.0        -40.2
setup TNS, slow (ps)          -675.1       -69.7
failing endpoints, slow       21           2
hold WNS, fast (ps)           5.3          3.4
cell area (um2)               2215.7       2261.0
hold cells (% of area)        4.2          5.7
============================ ============ ============

Sign-off results outside the layout: bench, power, ir, coverage, gatesim and
mutants do not build (the bank's bench instantiates the top, which overrides
LP_ENTRIES, and misses fakeram7_256x32); structure lists 24 constant outputs
and 7 unread inputs not under [[allow]]; rtl leaves b_way_valid[0..3]
undecided. IR was therefore not judged in this run.
