===========================================
top-11: the top on the registered reply_valid
===========================================

Run top-11 repeated top-10 on a netlist synthesized from the RTL that
registers the fill's ``reply_valid`` in the top (commit ``8f230cc``), with
the same settings. The placed design met timing: WNS +25.5 ps, on
``u_reply_slot.valid_q[6]`` into ``u_bank0/lk_req[22]``. The figures are
given below.

================= ========= ========== ======== ======== ===============
Stage             WNS (ps)  TNS (ps)   Hold     Overflow Other
================= ========= ========== ======== ======== ===============
placed            +25.5     0                   
clock tree        -67.2     -1,297.8   +14.2
global route      -342.7    -58,114.9  -64.0    4,524    351 slew
================= ========= ========== ======== ======== ===============

At global route the worst setup paths are the request crossbar's:
``u_reply_slot.valid_q`` through the reserve, the arbiter and the 8:1 mux
into ``u_bank2/lk_req`` (-343 ps) and a head register of port 0 through the
mux into ``u_bank3/lk_req`` (-273 ps). Both cross the die from a port's
strip through the west-channel cluster to a far bank. Global-route
estimates were 170 ps worse than extraction in top-10, so these paths
probably miss by about 100 to 170 ps once routed. They are the
wire-dominated paths for which the plan allows one register stage in the
request crossbar. Hold at the fast corner missed on scan shift paths
between port queues (-64 ps) and on stage-A words into response registers,
because the repairs after global route are skipped.

Global route left 4,524 tracks of overflow on 3,155 gcell edges, three
times top-10's on a placement that differs only by the netlist. Detailed
routing came down from 10,013 to 272 markers in 7 rounds (27 minutes) and
was stopped there; top-10 remains the routed database.
