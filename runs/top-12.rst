=================================================
top-12: the request crossbar's register stage
=================================================

The top was synthesized again on commit ``8ac519e``, which carries the
request crossbar's register stage beside each bank (``g_stage[b]``, 512
registers) and the exact credit rule, and placed with the settings of
top-11 against the partitions' current views. The earlier top runs had read
a netlist from before both changes: the flow's placement target does not
synthesize the top, so ``make synth-wooler_tlb`` has to run first.

1. Results
==========

The table gives the slow-corner figures of this run beside top-11.

======================== ============ ============
Figure                    top-11       top-12
======================== ============ ============
top cells (synthesis)     10,196       11,542
setup after global place  n/a          -354.4 ps
setup after placement     +25.5 ps     +31.5 ps
setup at global route     -342.7 ps    -262.3 ps
global-route overflow     4,524        15,479
======================== ============ ============

The worst path after global placement runs from ``u_reply_slot.valid_q``
through the X stage into ``g_stage[1].lk_req_q``. After repair the worst
path is a scan output. At global route the request paths are again the
worst, 262 ps short.

2. Diagnosis
============

The stage registers are not where the plan needs them. Their mean
positions lie between x = 121 and 201 um, spread from 56 to 259 um, while
the banks sit at x = 20 to 121 um (banks 0 and 2) and 219 to 320 um (banks 1
and 3). The placer pulls each group toward the X-stage cluster in the west
channel, so the wire to the far bank still lies after the register, and
the 512 extra bits add to the channel's congestion.

3. Next run
===========

Each ``g_stage[b]`` group gets a placement region in the channel or strip
beside its bank, and the partitions' abstracts are written with exact
shapes, as top-10's record recommends. The top is then routed again and
signed off. This run was not routed.
