`verilator_config
// ---------------------------------------------------------------------------
// lint.vlt
// Lint waivers for the fill partition
// ---------------------------------------------------------------------------

// Scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/tlb_fill.sv" -match "*'scan_in'*"

// Reserved PTE bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/tlb_fill.sv" -match "*'pte_data'\[127:65\]*"

// Shared package constants
lint_off -rule UNUSEDPARAM -file "*rtl/tlb_pkg.sv"
