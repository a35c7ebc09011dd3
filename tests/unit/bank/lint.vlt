`verilator_config
// ---------------------------------------------------------------------------
// lint.vlt
// Lint waivers for the bank
// ---------------------------------------------------------------------------

// Scan chains are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/tlb_bank.sv" -match "*'scan_in'*"

// Address bits below the large-page tag or the set index
lint_off -rule UNUSEDSIGNAL -file "*rtl/tlb_bank.sv" -match "*'inv_va'\[20:16\]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tlb_bank.sv" -match "*'rf_va'\[17:16\]*"

// Shared package constants
lint_off -rule UNUSEDPARAM -file "*rtl/tlb_pkg.sv"
