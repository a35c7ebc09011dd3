# ---------------------------------------------------------------------------
# wooler_tlb_func.sdc
# Top level constraints, A1 functional mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. wooler_tlb_func.sdc]

# ---------------------------------------------------------------------------
# A1 margins
# ---------------------------------------------------------------------------

set_clock_uncertainty -hold 10  [all_clocks]
set_max_transition          100 [current_design]
