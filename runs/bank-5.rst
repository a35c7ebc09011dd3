=====================================================
bank-5: SRAM clock buffers beside the macros
=====================================================

bank-5 is the bank laid out again with each SRAM's clock buffer beside its
macro. It was built on a new machine from a clean build folder by
``make views-tlb_bank`` (four threads), at commit ``3a4212c``. Its
sign-off figures equal those of the same flow on the machine before, to
the last digit.

1. Cause
========

The specification holds every clock net to 80 ps at the slow corner. In
bank-4 the tag register file's clock pins (``rclk`` and ``wclk`` of
``tag_half[0].u_rf``) read 114.2 and 113.3 ps, and a data macro's ``clk``
104.0 ps. The tree builder had hung each macro's clock buffer on the
register leaf nearest to it, up to 88 um away, so a BUFx12f drove a long
wire to two or three macro pins. Sign-off's clock slew check judges
register clock pins at the typical corner, and the macro pins only
against the data limit of 150 ps, so bank-4 passed. The own clock-net
check (``make own``) fails on bank-4.

2. Change
=========

After the tree is built (``flow/scripts/cts_post.tcl``), each macro's
clock buffer is moved beside the macro's clock pins and joins the
free-running tree net that passes closest. Where that net is more than
40 um away, a repeater stands halfway.

3. Results
==========

The whole sign-off run (``signoff run signoff/tlb_bank.toml --record``,
four jobs, 24 minutes, folder ``build/signoff/tlb_bank``, run twice on the
same layout with the same figures) passed 28
checks; frozen, antenna, rebuilt, levels, faults and record do not apply.
Its figures are given below beside bank-4.

============================== ============ ============
Figure                          bank-4       bank-5
============================== ============ ============
setup, func SS (ps)             +5.2         +16.0
hold, func FF (ps)              +6.4         +4.4
worst SRAM clock pin, SS (ps)   114.2        58.2
worst clock net pin, SS (ps)    114.2        75.9
clock slew, TT (ps)             39.3         40.4
port-register skew, SS (ps)     14.0         14.9
IR drop, VDD / VSS              0.42 %       0.40 % / 0.56 %
hold buffers, share of area     5.7 %        5.24 %
mutants caught                  29 of 30     29 of 30
die area (um2)                  8,520.1      8,520.1
============================== ============ ============

The worst paths and the goal are::

    setup/func/SS   0.015964 ns (at least 0), lk_req[40] to x_req[40]$_DFF_P_/D
    hold/func/FF    0.00441 ns (at least 0), inv_set[5] to x_set[5]$_DFF_P_/D
    drop/VSS        0.563 % (at most 1), 3.94 mV at clkbuf_macro_tag_half_0__u_rf_u_macro
    die_area_um2    8520.1 (at most 8530)

The own checks of the bank (``make own-tlb_bank``) all passed: scan shift
through four chains of 726 and 727 flops, SLVT 0 %, hold buffers 5.24 %,
cell counts, the floorplan figures and clock transition. The worst clock
pins are now the macro clock buffers' outputs, which drive the macro pins
at 58.2 ps::

    75.9  buffer     clkbuf_macro_u_offset_u_macro/Y
    75.1  buffer     clkbuf_macro_tag_half_0__u_rf_u_macro/Y
    74.9  buffer     clkbuf_macro_tag_half_1__u_rf_u_macro/Y

The flow's own final report read setup +14.8 ps and hold +3.9 ps, a little
below sign-off's, from its own extraction.

4. bank-6: one site column narrower
===================================

The floorplan step now rounds each core width to the nearest site (see
the record of fill-11 to fill-14), which takes the bank from 100.818 to
100.764 um at 52.0 % starting utilization. bank-6 is that layout, built
at ``8596720``. Its whole sign-off run (four jobs, 23 minutes, folder
``build/signoff/tlb_bank``) passed the same 28 checks::

    setup/func/SS   0.011369 ns (at least 0), inv_op[1] to x_inv_page$_SDFF_PP0_/D
    hold/func/FF    0.004711 ns (at least 0), inv_set[4] to x_set[4]$_DFF_P_/D
    drop/VSS        0.50886 % (at most 1), 3.56 mV at clkbuf_macro_tag_half_0__u_rf_u_macro
    die_area_um2    8515.6 (at most 8530)

Clock slew at the typical corner was 38.5 ps and port-register skew
16.5 ps, 29 of 30 mutants were caught, and no data pin passed 108.3 ps.
The own checks passed again: the worst clock-net pin reads 75.6 ps at the
slow corner (a macro clock buffer), hold buffers take 4.90 % of the cell
area, and placed utilization is 55.7 %.
