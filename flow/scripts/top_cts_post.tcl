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
# neighbouring flops get their hold repair; sign-off holds it in each mode
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

stage_report cts placement
