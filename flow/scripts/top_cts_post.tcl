# ---------------------------------------------------------------------------
# top_cts_post.tcl
# Top port budgets from the built tree, and repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again now that the tree stands
set ::clock_tree_built 1
source $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Scan enable stays free in the flow, so that the shift paths between
# neighbouring flops get their hold repair; sign-off holds it in each mode.
# Its setup is left out here: it is a constant in the functional mode and
# has the 10 ns shift period in the scan mode, while the flow would time it
# at the core period, into the fabric registers too.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

stage_report cts placement
