# ---------------------------------------------------------------------------
# tlb_fill_shift.sdc
# Fill partition constraints, A1 scan shift mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. tlb_fill_shift.sdc]

# ---------------------------------------------------------------------------
# A1 margins
# ---------------------------------------------------------------------------

set_clock_uncertainty -hold 10  [all_clocks]
set_max_transition          100 [current_design]
