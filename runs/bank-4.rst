======================================================
bank-4: the current RTL and floorplan, signed off
======================================================

The bank was synthesized again and rebuilt from its floorplan with the
settings of bank-3 (commit ``ad17434``, four threads). Its outline follows
the fill's area, which changed with the request crossbar's register stage,
so the die is now 100.818 x 84.510 um (was 101.142 x 84.240 um). Nothing in
the bank's own RTL changed.

1. Results
==========

The whole sign-off run passed, with 27 checks passed and the rest not
applicable (no antenna rules in the kit, nothing frozen). A second whole
run on the same layout, with the twelve-run bench of commit ``83203cf``,
passed with the same figures. The table gives
its figures beside bank-3.

========================== ============ ============
Figure                      bank-3       bank-4
========================== ============ ============
setup, func SS (ps)         +2.8         +5.2
setup, shift SS (ps)        +2267        +2269
hold, func FF (ps)          +9.3         +6.4
router markers, DRC deck    0, 0         0, 0
global-route overflow       0            0
IR drop                     0.41 %       0.42 % (2.96 mV)
port-register skew, SS      n/a          14.0 ps (at most 47.2)
clock slew, TT              n/a          39.3 ps (at most 60)
hold cells (share of area)  5.3 %        5.7 %
lines, branches covered     n/a          100 %, 100 %
mutants                     25 of 30     29 of 30, control 19 of 20
power, workload TT          45.5 mW      45.5 mW
========================== ============ ============

The worst setup path runs from the refill valid input to the set index
register, as in bank-3::

    setup/func/SS    0.005184 ns (at least 0), rf_valid to x_set[4]$_DFF_P_/D
    hold/func/FF     0.006357 ns (at least 0), inv_set[5] to x_set[5]$_DFF_P_/D
    drop/VDD         0.42343 % (at most 1), 2.96 mV at clkbuf_macro_data_way_0__u_ram_u_macro

The sign-off figures are in ``runs/signoff.csv``. The flow's own report of
the routed database read +5.3 ps setup and +2.9 ps hold (fast corner, with
its 10 ps hold margin), and 9 nets over the flow's slew limit, which sign-off's
electrical check (150 ps) passes.
