=====================================================================
eco-wooler_tlb: repair of the routed top, and the A1 top
=====================================================================

The top of this build folder was routed from the partitions' A0 views
(``build/pnr/wooler_tlb/results/5_route.odb``, with no router marker).
Two repairs ran on it with ``flow/scripts/eco_repair.tcl``, four threads.
The A0 repair (``make repair-wooler_tlb``, commit ``8791109``) keeps the
base constraints and leaves the clock tree alone. The A1 repair
(``make eco-a1-wooler_tlb``) starts from the repaired A0 top, times the
partitions by their A1 views and merges their A1 layouts.

1. A0 repair
============

Before the repair the top missed setup by 11.3 ps on one end and had 15
data pins over 150 ps, by the repair's own extraction. Three rounds sized 33 cells,
added 9 buffers and routed 103 nets again, with no router marker left.

Sign-off's quick check reads the repaired layout from
``build/pnr/wooler_tlb/final.def``, the path that
``signoff/wooler_tlb.toml`` names. That path belongs to the top's final
step, which still starts from the route before the repair, so the check
ran in a scratch copy of the project whose ``build/pnr/wooler_tlb/final.def``
was the repaired DEF (``5_route_repaired.def``). Its only failures were the
pending rows ``wooler_tlb:slack`` and ``wooler_tlb:electrical``, under which
nothing failed any more::

    pass setup/func/SS 0.010399 ns (at least 0), u_reply_slot.valid_q[3]$_DFF_P_/QN to g_stage[1].lk_req_q[34]$_DFF_P_/D
    pass hold/func/FF 0.004398 ns (at least 0), g_stage[0].lk_req_q[14]$_DFF_P_/QN to g_stage[0].lk_req_q[25]$_DFF_P_/SI
    pass slew/func/SS 0 pins over; worst rebuffer9973/A 0.1469 ns (at most 0.15)

The same check on the unrepaired layout (the top's own ``final.def``,
folder ``build/signoff/top_route_quick``) missed setup by 7.2 ps on a path
from the same register and had 16 pins over the limit. The table gives the top before
and after the A0 repair.

============================== ==================== ====================
Figure                         route                repaired
============================== ==================== ====================
setup, repair's extraction     -11.3 ps (1 end)     +5.6 ps
hold, repair's extraction      +4.1 ps              +5.6 ps
data pins over 150 ps          15                   0
setup, sign-off SS             -7.2 ps (1 end)      +10.4 ps
hold, sign-off FF              +1.2 ps              +4.4 ps
slew pins over, sign-off SS    16 (worst 217.7 ps)  0
instances added, moved         --                   9, 2 (of 32,215)
instances resized              --                   33
hold cells, share of area      4.2 %                4.2 %
SLVT cells                     0.0 %                0.0 %
router markers                 0                    0
============================== ==================== ====================

2. A1 top
=========

Under the A1 constraints the repaired A0 top reads +5.6 ps of setup,
+0.6 ps of hold at the fast corner and 312 data pins over 100 ps by the
repair's extraction. Two runs were made.

* Three rounds as for the partitions (commit ``0a15dfb``): the misses fell
  to 31 after the first round and to 23 after the third. Sign-off's quick
  check (``build/signoff/a1_quick_top``) read setup -1.3 ps on one end
  (``u_reply_slot.valid_q[3]`` to ``g_stage[1].lk_req_q[50]``), hold
  +2.7 ps, and 26 pins over at the slow corner, the worst 159.9 ps.
* Five rounds, with a BUFx12f put at each partition output pin that still
  missed (nine in all): 31, 26, 21, 19 and again 26 misses after the five
  rounds. Sign-off's quick check (``build/signoff/a1_quick_top2``) passed
  slack (setup +12.3 ps, hold +2.3 ps) and failed electrical with 33 pins
  over at the slow corner, the worst ``rebuffer21365/A`` at 158.6 ps.

The misses are on nets of 150 to 190 um between the partitions. The fill
fills the middle column of the die and the banks the outer ones, so a net
from a fill pin to loads in both channels crosses the fill's 74 um on M6
or M7, and some nets between the channels detour (``rebuffer10243``, a
BUFx24, drove 190 um of wire to a load 87 um away). No buffer can stand over a partition, and each round's routing
lengthens other nets of the same kind, so the count moves between nets
instead of falling. laypnr's own routed repair (``repair_routed_timing``,
three rounds, on the first run's result) undid two rounds for lost setup
and ended with 18 pins over by its own reading. The run was stopped there.
Stronger output drivers in the partitions for the refill and reply buses,
or layer and spacing rules for those nets at the top, are the changes
that would close it, and both reach beyond this ECO.

============================== ==================== ====================
Figure                         A0 top, A1 limits    A1 top (second run)
============================== ==================== ====================
setup, sign-off SS             n/a                  +12.3 ps
hold, sign-off FF              n/a                  +2.3 ps
slew pins over 100 ps, SS      312 (repair's)       33
instances added                --                   76 (0.24 %)
instances moved                --                   103 (0.32 %)
instances resized              --                   291 (0.90 %)
hold cells, share of area      4.2 %                4.2 %
SLVT cells                     0.0 %                0.0 %
router markers                 0                    0
============================== ==================== ====================

No whole sign-off run was made of either top, and the A1 top's
equivalence and frozen checks were not run.
