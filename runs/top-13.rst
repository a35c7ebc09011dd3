=============================================
 top-13: the register stage beside each bank
=============================================

Run top-13 placed the top on the netlist of commit ``8ac519e`` against the
partitions' new placement abstracts (bank 100.818 x 84.510 um) and the
routed views then present, with each ``g_stage[b]`` group bound to a
region in the channel beside its bank. The region spans the partition
pins that the group drives, the bank's lookup and invalidate pins and the
fill's lookup pins for that bank, with 2 um to spare (for bank 0, x = 121.2
to 133.2 um, y = 127.2 to 181.9 um). The X stage stayed free. The top grid
had its channel M7 straps at 5.4 um, and placement repaired to a slew
margin of 20%. The run stopped at the global-route check.

1. Results
==========

The table gives the slow-corner figures beside a placement of the same inputs
with the registers left free.

============================ ============ ==============
Figure                       left free    top-13
============================ ============ ==============
setup after global place     -280.1 ps    -775.0 ps
setup after placement        +16.6 ps     -62.3 ps
setup after clock tree       n/a          -161.6 ps
setup at global route        n/a          -575.3 ps
hold at global route         n/a          -69.3 ps
overflow, congestion probe   23,599       31,365
global-route overflow        n/a          13,421 tracks
slew misses, global route    n/a          665
============================ ============ ==============

2. Diagnosis
============

All 512 registers were placed in their regions. The worst path at global
route starts at a port queue's head register and runs through the
arbiter and the 8:1 mux into ``g_stage[0].lk_req_q[14]``::

   631.3 ^ g_port[0].u_queue.head_data[72]$_DFFE_PP_/CLK
  1643.3 v load_slew14982/Y (BUFx12f_ASAP7_75t_L)
   358.3 2001.5 v rebuffer9898/Y (BUFx2_ASAP7_75t_L)
        -575.3   slack (VIOLATED)

With the register at the bank, the wire from the X stage to the far bank
lies in the X cycle behind the arbitration, and the T cycle carries only
the few microns from the register to the bank's pins. The placer had
spread the registers between the X stage and the banks for that reason.
The congestion probe rose by a third, most of it over the fill on M6
(11,173 edges), because every bank's word now leaves the X stage as a
mux output and crosses to its own channel. Setup missed at the clock tree
by 161.6 ps, on the grant and pop loop from ``u_reply_slot.valid_q`` into
the port queues, before any detour.

3. Next run
===========

The stage regions are kept under ``TOP_STAGE_REGIONS``, and top-14 tries
the placement with the registers free and wider response regions.
