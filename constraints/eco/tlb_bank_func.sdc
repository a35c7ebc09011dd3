# ---------------------------------------------------------------------------
# tlb_bank_func.sdc
# Bank partition constraints, A1 functional mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. tlb_bank_func.sdc]

# ---------------------------------------------------------------------------
# A1 margins
# ---------------------------------------------------------------------------

set_clock_uncertainty -hold 10  [all_clocks]
set_max_transition          100 [current_design]
