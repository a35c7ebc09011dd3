==========================================================
bank-7: gated macro clocks in the partitions and the top
==========================================================

Every level missed its power goal at ``65405dd`` (bank 45.6 mW against
32.0, fill 20.1 against 18.5, top 216.9 against 150.0), because each SRAM
drew its clock pin's internal power at every edge. The RTL of ``8ee4593``
puts a clock gate before each macro clock pin, enabled by that port's own
enable (Wooler-TLB specification, section 3.3). These runs laid the gated
design out on the build machine of that day. Their databases are gone with
that machine, so the figures below are those of the runs' logs and of
quick sign-off runs (``--only`` groups), read at the time.

1. Layout of the gates
======================

The tree scripts of ``65405dd`` took each macro clock pin off its net
before the tree and hung it on a buffer of its own after it, which would
have bypassed the new gates (row P2 of the Design review). The first fill
runs tried the gates as they came out of synthesis:

- fill-17 placed each gate's buffer beside the nearest leaf that drives
  registers only, with 40 ps of ideal latency on the macro pins before the
  tree. A macro buffer then drove up to 88 um of wire into its pins
  (104 to 114 ps of transition at SS), and two gates 28 to 30 um from
  their leaf read 82.6 ps against the 80 ps clock limit.
- fill-18 placed the gate and its ``BUFx12f`` beside the macro's clock pin
  and joined the gate to the tree net that passes closest, with a repeater
  beyond 20 um, and took 60 ps of ideal latency (the pins' mean arrival
  less the registers' in bank-7 and fill-17). Its global route stopped on
  input ports whose buffers the route's repair had folded into the logic.
- fill-19 gave such ports a buffer again after the route's repair and
  aimed the routed repair at 3 ps of setup. Sign-off read -1.3 ps on
  ``pte_valid``, behind two hold buffers.
- fill-20 aimed the routed repair at 10 ps, as bank-7 did.

The bank took the same scripts from the start. Without a routed repair
bank-7's final step read +4.5 ps and sign-off -0.8 ps (``rf_ppn[13]``,
behind two hold buffers); with the repair aiming at 10 ps sign-off read
+1.5 ps.

2. Results
==========

The quick sign-off runs of ``5523ec1`` read the figures below. The top,
top-50, was timed on the partitions' Liberty views, so its power counts
the fill by its view alone.

================== ============ ============ ============
Figure             bank-7       fill-20      top-50
================== ============ ============ ============
setup, SS          +1.5 ps      +1.7 ps      +12.0 ps
hold, FF           +5.2 ps      +4.1 ps      +0.8 ps
power              21.77 mW     16.71 mW     101.0 mW
macro power        19.78 mW     13.39 mW
power goal         32.0 mW      18.5 mW      150.0 mW
die area           8,511.1 um2  13,459.9 um2
clock slew, TT     38.2 ps      46.7 ps
port skew, SS      16.3 ps      24.8 ps
IR drop            0.21 %       0.22 %
================== ============ ============ ============

The whole fill run at ``7183598`` failed on one check alone: the bench
caught 25 of the 30 drawn mutants, against a bar of 26. The mutant in the
walk record key of ``tlb_fill_walks`` (line 415) had been set aside by
sign-off's RAM rule while the macro clocks ran free, and survived once
they were gated. A bench run that catches four of the five survivors was
written later (``+test=queue``, record signoff-90188ea).

3. What stayed open
===================

The flow's own final report and the routed repair take the port budgets'
reference pin from the constraints as read after the tree, over both
corners together. Sign-off takes it at each corner alone, so the two read
port paths differently (fill-20: -11.6 ps in the flow, +1.7 ps in
sign-off). The repairs therefore aim 10 ps over setup.
