====================================================
fill-9 and fill-10: vertical tracks under the straps
====================================================

The fill was synthesized again on the current RTL, which carries the
request crossbar's register stage (refills and allocator writes a cycle
later), and rebuilt from its floorplan, now 74.412 x 180.900 um.

1. Congestion
=============

fill-9 used the settings of fill-8 and stopped at the global-route check
with 997 gcell edges over the layer margins, all on the vertical layers::

    M3    441474   317617   71.94%   0 /  2 / 679
    M5    339066   230399   67.95%   0 /  1 / 310
    Tightest area (12.5, 61.6) (14.8, 63.8) um: 122% of what detailed routing can fill

The overfull edges lay in a band from y = 40 to 70 um across the whole
width, where the walk records sit between the southern allocator copies
and the reply buses of ports 4 to 7 run down to the south edge. Cell
density there was 40 to 55 %, no higher than elsewhere, so the band was
short of tracks rather than crowded with cells.

The partition grid dropped M5 straps every 2.7 um, each with a stack of
vias down to the M2 rails at every row. Those stacks close a column of M3
and M4 tracks under each strap, which is most of M3's 18.6 % loss of
resources. fill-10 places the fill's M5 straps every 5.4 um
(``PDN_M5_PITCH``), while the bank keeps 2.7 um. IR stays far inside the
fill's 1 % share.

==================================== ============ ============
Figure                                fill-9       fill-10
==================================== ============ ============
M3 resources (tracks, global route)   441,474      456,154
M5 resources                          339,066      373,038
overflowing gcell edges               997          14
overflow after the repairs            885          10
setup at global route, SS             +2.0 ps      +2.7 ps
hold at global route, FF              +8.7 ps      +4.4 ps
==================================== ============ ============

The ten edges left are over the margins but have free tracks, and the
detailed router finished with no marker. The global-route check now
allows a count per level (``GRT_OVERFLOW_LIMIT``, 20 for the fill).

2. Results
==========

The whole sign-off run of fill-10 passed every check but mutants (25 of
30 caught, 83.3 % against 85 %). With the bench of commit ``1caaa24``,
which catches 29 of 30 and 19 of 20 in control logic, a second whole run
on the same layout passed in all 27 checks. The figures are from these
runs.

========================== ============ ============
Figure                      fill-8       fill-10
========================== ============ ============
setup, func SS (ps)         +2.0         +6.3
hold, func FF (ps)          +6.3         +3.0
router markers, DRC deck    0, 0         0, 0
IR drop                     0.18 %       0.27 % (1.92 mV)
port-register skew, SS      n/a          17.7 ps (at most 47.2)
clock slew, TT              n/a          47.2 ps (at most 60)
lines, branches covered     n/a          100 %, 100 %
power, workload TT          20.0 mW      19.9 mW
mutants, all / control      n/a          29 of 30, 19 of 20
input ports with a buffer   all but one  all
========================== ============ ============

The flow's own report of the routed database read -3.2 ps on one path
(``c_req[232]`` through the comptag adder into ``u_alloc.g_bank[3].line_q``,
behind two hold buffers); sign-off read that corner at +6.3 ps.
