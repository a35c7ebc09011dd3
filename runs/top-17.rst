=======================================================
 top-17: the top against the partitions' routed views
=======================================================

Run top-17 took top-16's settings onto the partitions' routed views of
the current floorplan (bank 100.818 x 84.510 um, fill 74.412 x 180.9 um).
The top now reads the routed abstracts, which carry the exact shapes of
the partitions' edges, as well as their timing, so its wires keep clear
of the partitions' own. The stage registers were bound beside their
banks, as in top-13 to top-16.

1. Results
==========

The figures of each stage are given below (slow corner unless named).

================== ========= =========== ========= ========= ===========
Stage              WNS (ps)  TNS (ps)    Hold (ps) Overflow  Slew misses
================== ========= =========== ========= ========= ===========
global placement   -818.5    -306,328.7
placed             -197.4    -59,978.1
clock tree         -350.7    -76,485.8   +10.9               87
clock tree, fast   -60.9     -110.8      +1.2
global route       -586.4    -208,725.0  -293.0    878       696
global route, fast -89.1     -357.6      -255.0
================== ========= =========== ========= ========= ===========

Global route left 878 tracks of overflow on 724 gcell edges, against 215
on 192 over the placement abstracts in top-16, because the exact shapes
close the partitions' outer micron to the top's wires. The run was not
routed further.

2. Clock tree
=============

The tree gives the partitions' clock pins the clock at 192 ps (banks) and
196 ps (fill), and their views add 160 and 196 ps of insertion, so their
registers see it at about 350 to 390 ps. The top's own registers see it
at up to 593 ps after the tree and up to 926 ps at global route, and the
largest slew at a register is 76.4 ps. The worst hold path runs between
neighbouring port queues, with 440 ps of skew between a head register and
a spare register behind their own clock gates::

   353.2  714.9 v clkbuf_2_1_0__05139_/Y (INVx8_ASAP7_75t_R)
   912.7 ^ g_port[5].u_queue.spare_data[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        -293.0   slack (VIOLATED)

One net of the spare registers' gated tree takes 353 ps at global route.
The queues' registers are spread from the strips between the banks to
the die's edges, and each clock gate's tree spans them.

3. What is open
===============

Setup misses by 586 ps at global route, on the X stage's path from
``u_reply_slot.valid_q`` through the arbiter and the mux into
``g_stage[3]``. The X stage and the port queues have no compact place
between the banks: the fill fills the middle of the die, and the strips
beside it hold the X stage's 1,300 um2 of cells only when spread over
both sides, which puts the grant and pop loop across the fill. Hold
misses by 293 ps through the skew of the queues' gated trees.
