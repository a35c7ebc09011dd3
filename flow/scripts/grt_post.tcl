# ---------------------------------------------------------------------------
# grt_post.tcl
# Figures of the global route, ahead of detailed routing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]

estimate_parasitics -global_routing
stage_report grt global_routing
