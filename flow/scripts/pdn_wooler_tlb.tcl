# ---------------------------------------------------------------------------
# pdn_wooler_tlb.tcl
# Top grid on M8 and M9, down to the partitions' M6 pins
# ---------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Own cells in the strips and channels, and the M8 and M9 mesh. M7 keeps
# the partitions' 5.4 um pitch in the channels too: at 10.8 um one pair of
# straps served a channel, and its VSS dropped twice as much as its VDD.
# Straps of 1.6 um need 1.0 um between them. M5 straps stand 5.4 um apart,
# as in the fill: each one's via stacks down to the rails close M3 and M4
# tracks beside it, and at 2.7 um the west channel overflowed on M3 and M5.
# M8 and M9 carry no signal, so their straps stand 5.4 um apart: at 21.6 um
# a bank's current reached the bumps over a few M8 and M9 segments, and
# the static drop at the banks was 3.9 % (top-37).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.4  -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 5.4  -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the V6 and V8 cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: M7 straps over each one reach its M6 supply pins. A
# partition's current is taken at the middle of its M6 pins, so one VSS and
# one VDD strap straddle that line, 0.336 um to either side of it.
foreach {cell offset} {tlb_bank 1.473 tlb_fill 4.470} {
  define_pdn_grid -name $cell -voltage_domains CORE -macro -cells $cell -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $cell -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset $offset
  add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $cell -layers {M7 M8}
}
