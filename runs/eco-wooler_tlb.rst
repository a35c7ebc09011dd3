=========================================================
eco-wooler_tlb: A1 hold and transition repair of the top
=========================================================

The A1 repair ran on the repaired A0 top of top-45 (the layout of commit
``8596720``, ``build/pnr/wooler_tlb/results/5_route_repaired.odb``) with
``make eco-a1-wooler_tlb`` at ``324b7e6``, eight threads. It reads
``constraints/eco/wooler_tlb_func.sdc`` (hold uncertainty 10 ps on clk and
hclk, data transition 100 ps, clock transition 80 ps) and times the
partitions by their A1 views (bank of eco-tlb_bank, fill of
eco-tlb_fill). Its GDS holds the A1 partitions' layouts.

1. Cause and repair
===================

The A0 top was built to leave A1 little to do. Its placement repair aims
at 90 ps and its routed repair at 95 ps, and the fill drives its refill
broadcast from both long edges, so that no net between partitions crosses
the spine (top-43 to top-45). Timed under the A1 constraints, the A0 top
had no pin over 100 ps (worst 96.1 ps) and one client input 1.0 ps short
of hold (``build/signoff/a0_under_a1_top45``). One round of the repair
added one hold buffer and routed two nets again::

    corner      setup              hold
               before    after   before    after
    slow         47.3     47.3      6.8     12.3
    fast        223.8    223.8      3.1      5.4
    added               1 (0.00 %)
    moved               0 (0.00 %)
    resized             0 (0.00 %)

The figures are the repair's own, with the 5 ps of hold margin that the
top keeps for the partitions' views.

2. Sign-off
===========

A whole run of the A1 configuration (``build/signoff/wooler_tlb_a1``, six
jobs) was stopped after 16 of its checks, since two had failed on a cause
outside the top's repair and the runs of A0 needed the cores. Frozen,
equivalence, bench, coverage, gate-level simulation and the design checks
passed. Routing and LVS failed at the fill's edges::

    routing  opens: 4 of 35343 signal nets open: _04509_ (u_fill/wq_data[25] on M4
             at 145.266 99.372 um does not reach rebuffer15212/A), ...
    routing  rules: 25 markers (corner spacing on M3 to M5, cut spacing and cut
             shorts on V3 to V5), each within 1 um of the fill's west or east edge
    lvs      shorts: 14 shorts, opens: 4 nets

The A1 top keeps the A0 top's wires, which were routed against the A0
fill's abstract, and takes the A1 fill's layout into its GDS. The A1
fill's repair rerouted nets of its own in the 1 um margin along its
edges, where the top's wires reach the fill's pins, so the two now touch.
The A1 fill does not sign off on its own either (eco-tlb_fill).

3. Open
=======

- The partitions' A1 repair must leave their wires inside the edge
  margin as they are, or the A1 top's repair must route its nets at the
  partitions' edges again against the A1 abstracts.
- The own flat timing of the A1 hierarchy (``make own-a1``) misses setup
  by 6.4 ps at the slow corner on three endpoints in func mode, on the A1
  fill's paths. Hold passes at both corners with 10 ps of uncertainty
  (slow +12.3 ps).
- No whole A1 run of the top has finished.
