===========================================
bank-2: macro clocks and tie outputs mended
===========================================

The bank was rebuilt at commit 1b69622 with the two layout fixes of bank-1:
macro clock buffers hang only from leaf buffers that the clock port reaches
through buffers alone, and each tie-driven output has a BUFx4f. The nearest
free-running leaf now lies 12 to 89 um from a macro, and the macros are
clocked 70 to 90 ps after the earliest register (263 ps against 174 ps at
the slow corner).

The checks between layouts were run with --only slack,electrical,clocks,equiv.

============================ ============ ============
Figure                        bank-1       bank-2
============================ ============ ============
equiv                         FAIL (10)    PASS
electrical (slew pins over)   25           0
clocks                        PASS         PASS
setup WNS, func SS (ps)       -42.3        -45.6
setup endpoints missing       2            5
hold WNS (ps)                 7.0          8.2
router markers                0            0
============================ ============ ============

The setup misses are still the port-driven clock gate enables (rf_valid to
u_refill_gate.u_icg/ENA), which bank-1.rst reports as a budget matter.
