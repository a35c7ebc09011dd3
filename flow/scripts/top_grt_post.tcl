# ---------------------------------------------------------------------------
# top_grt_post.tcl
# Top global route figures ahead of detailed routing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]

estimate_parasitics -global_routing
stage_report grt global_routing

# The top's route goes on with a little overflow left, for detailed routing
# to clear: the route stage then fails on every marker it leaves. Detailed
# routing cleared 1,144 such edges in 7 of its 30 rounds; more than the
# limit below stops here.
set limit  [expr {[info exists ::env(TOP_GRT_OVERFLOW_LIMIT)] ? $::env(TOP_GRT_OVERFLOW_LIMIT) : 4000}]
set latest ""
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_post_*.rpt] {
  if {$latest eq "" || [file mtime $report] >= [file mtime $latest]} { set latest $report }
}
set overflow [expr {$latest eq "" ? 0 : [::grt_overflow $latest]}]
puts "grt: $::env(DESIGN_NAME) $overflow overflowing gcell edges in [file tail $latest], limit $limit"
if {$overflow > $limit} { error "grt: $overflow overflowing gcell edges, over $limit" }
