# ---------------------------------------------------------------------------
# grt_post.tcl
# Figures of the global route, ahead of detailed routing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]

estimate_parasitics -global_routing
stage_report grt global_routing

# Overflow left after the last incremental route; the router writes the
# report only where some is left, and the stage target clears old ones
set overflow [::grt_overflow $::env(REPORTS_DIR)/congestion_post_recover_power.rpt]
puts "grt: $::env(DESIGN_NAME) $overflow overflowing gcells"
if {$overflow} { error "grt: $overflow overflowing gcells, see congestion_post_recover_power.rpt" }
