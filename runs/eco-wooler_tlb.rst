=====================================================================
eco-wooler_tlb: repair of the routed top, and the A1 top
=====================================================================

The top of this build folder was routed from the partitions' A0 views
(top-37, ``build/pnr/wooler_tlb/results/5_route.odb``, with no router
marker). It has since been laid out again as top-38, with a denser grid,
and the repair of top-38 is in its own record.
Two repairs ran on it with ``flow/scripts/eco_repair.tcl``, four threads.
The A0 repair (``make repair-wooler_tlb``, commit ``8791109``) keeps the
base constraints and leaves the clock tree alone. The A1 repair
(``make eco-a1-wooler_tlb``) starts from the repaired A0 top, times the
partitions by their A1 views and merges their A1 layouts.

1. A0 repair
============

Before the repair the top missed setup by 11.3 ps on one end and had 15
data pins over 150 ps, by the repair's own extraction. The first run
(commit ``8791109``) sized 33 cells, added 9 buffers and routed 103 nets
again in three rounds. The run that ``make repair-wooler_tlb`` now
makes (commit ``d455624``, with the tree's cells locked throughout) sized
7 cells, added 8 buffers and routed 37 nets again. Its own extraction
ends at -0.7 ps of setup on one end, and sign-off reads +11.8 ps there.
Neither run left a router marker.

Sign-off's quick check reads the layout from
``build/pnr/wooler_tlb/final.def``, the path that
``signoff/wooler_tlb.toml`` names. That path belongs to the top's final
step, which starts from the route before the repair, so each check ran in
a scratch copy of the project whose ``build/pnr/wooler_tlb/final.def`` was
the repaired DEF (``5_route_repaired.def``). The second run passed slack
and electrical (folder ``top_repair_quick2``)::

    pass setup/func/SS 0.011835 ns (at least 0), u_reply_slot.valid_q[3]$_DFF_P_/QN to g_stage[1].lk_req_q[34]$_DFF_P_/D
    pass hold/func/FF 0.004398 ns (at least 0), g_stage[0].lk_req_q[14]$_DFF_P_/QN to g_stage[0].lk_req_q[25]$_DFF_P_/SI
    pass slew/func/SS 0 pins over; worst rebuffer9973/A 0.1469 ns (at most 0.15)

The first run had passed them too (setup +10.4 ps, hold +4.4 ps, folder
``top_repair_quick``). The same check on the unrepaired layout (the top's
own ``final.def``, folder ``build/signoff/top_route_quick``) missed setup
by 7.2 ps on a path from the same register and had 16 pins over the
limit. The table gives the top before and after the A0 repair of
``d455624``.

============================== ==================== ====================
Figure                         route                repaired
============================== ==================== ====================
setup, repair's extraction     -11.3 ps (1 end)     -0.7 ps (1 end)
hold, repair's extraction      +4.1 ps              +5.6 ps
data pins over 150 ps          15                   0
setup, sign-off SS             -7.2 ps (1 end)      +11.8 ps
hold, sign-off FF              +1.2 ps              +4.4 ps
slew pins over, sign-off SS    16 (worst 217.7 ps)  0
instances added, moved         --                   8, 2 (of 32,215)
instances resized              --                   7
hold cells, share of area      4.2 %                4.2 %
SLVT cells                     0.0 %                0.0 %
router markers                 0                    0
============================== ==================== ====================

2. A1 top
=========

Under the A1 constraints the first repaired A0 top read +5.6 ps of
setup, +0.6 ps of hold at the fast corner and 312 data pins over 100 ps
by the repair's extraction, and the repaired A0 top of ``d455624`` reads
-0.7 ps, +0.6 ps and 315 pins. Five runs were made, each checked by
sign-off's quick check.

* Three rounds as for the partitions (commit ``0a15dfb``): the misses fell
  to 31 after the first round and to 23 after the third. Sign-off
  (``build/signoff/a1_quick_top``) read setup -1.3 ps on one end
  (``u_reply_slot.valid_q[3]`` to ``g_stage[1].lk_req_q[50]``), hold
  +2.7 ps, and 26 pins over at the slow corner, the worst 159.9 ps.
* Five rounds, with a BUFx12f put at each partition output pin that still
  missed (nine in all, commit ``96cbc73``): 31, 26, 21, 19 and again 26
  misses after the five rounds. Sign-off (``a1_quick_top2``) passed slack
  (setup +12.3 ps, hold +2.3 ps) and found 33 pins over at the slow
  corner, the worst ``rebuffer21365/A`` at 158.6 ps.
* Five rounds aiming at 85 ps instead of 95 ps: 39, 28 and 20 misses after
  three rounds, but setup went to -23.0 ps, and the fourth round stopped
  on a resize of a scan enable buffer under dont_touch (now skipped). The
  aim was not kept.
* The second run's settings on the A0 repair of ``d455624`` and the fill's
  second A1 layout, with the tree locked (commit ``d455624``): 37, 18, 15,
  19 and 22 misses. Sign-off (``a1_quick_top3``) passed frozen,
  equivalence and slack (setup +5.2 ps, hold +2.7 ps) and found 27 pins
  over at the slow corner, the worst ``rebuffer14524/A`` at 147.2 ps.
* The same settings on the repaired top-38 (commit ``1f80025``): 507
  misses at the start, then 46, 35, 18, 18 and 13 after the five rounds,
  with eight buffers at partition outputs. This is the layout that
  ``make eco-a1-wooler_tlb`` now builds. Sign-off
  (``build/signoff/a1_quick_top4``) passed frozen, equivalence and slack
  (setup +23.5 ps, hold +3.0 ps) and found 14 pins over at the slow
  corner, the worst ``rebuffer16591/A`` at 150.0 ps.

The misses are on nets of 150 to 190 um between the partitions. The fill
fills the middle column of the die and the banks the outer ones, so a net
from a fill pin to loads in both channels crosses the fill's 74 um on M6
or M7, and some nets between the channels detour (``rebuffer10243``, a
BUFx24, drove 190 um of wire to a load 87 um away). No buffer can stand
over a partition, and each round's routing lengthens other nets of the
same kind, so the count moves between nets instead of falling. The
router's own repair of routed layouts (three rounds, on the first run's
result) undid two of its rounds for lost setup and ended with 18 pins over
by its own reading, and was not taken further. Stronger
output drivers in the partitions for the refill and reply buses, or layer
and spacing rules for those nets at the top, are the changes that would
close it, and both reach beyond this ECO.

The table gives the A1 top that make builds now against the repaired
top-38 that it starts from.

============================== ==================== ====================
Figure                         top-38, A1 limits    A1 top (fifth run)
============================== ==================== ====================
setup, repair's extraction     +20.8 ps             +9.5 ps
hold, repair's extraction      +1.0 ps              +5.3 ps
setup, sign-off SS             n/a                  +23.5 ps
hold, sign-off FF              n/a                  +3.0 ps
slew pins over 100 ps, SS      507 (repair's)       14 (sign-off)
instances added                --                   126 (0.40 %)
instances moved                --                   189 (0.60 %)
instances resized              --                   528 (1.68 %)
hold cells, share of area      3.7 %                3.9 %
SLVT cells                     0.0 %                0.0 %
router markers                 0                    0
============================== ==================== ====================

A whole run of the fourth run's layout was stopped once its frozen check
had failed against top-38, which had replaced its start in the meantime.
No whole sign-off run of an A1 top has finished.
