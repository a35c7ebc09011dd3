# ---------------------------------------------------------------------------
# grt_post.tcl
# Figures of the global route, ahead of detailed routing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]

estimate_parasitics -global_routing
stage_report grt global_routing

# A port net that reaches a cell other than a buffer, an inverter or a
# delay cell
proc ::bare_port {net} {
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# No input port lost its buffer to the repairs since the tree
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
  if {[::bare_port $net]} { lappend bare [$bterm getName] }
}
if {[llength $bare]} { error "grt: [llength $bare] input ports meet logic with no buffer: [lrange $bare 0 9]" }

# Overflow of the routes as they stand. An incremental route that leaves
# none keeps the markers of an earlier route, so the markers are cleared and
# an empty incremental route judges every gcell edge afresh.
set block [ord::get_db_block]
foreach category [$block getMarkerCategories] {
  if {[string match "Global route*" [$category getName]]} { odb::dbMarkerCategory_destroy $category }
}
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report

set overflow 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "Global route"} { set overflow [$category getMarkerCount] }
}
puts "grt: $::env(DESIGN_NAME) $overflow overflowing gcells"
set fatal [expr {[info exists ::env(GRT_CHECKS_FATAL)] ? $::env(GRT_CHECKS_FATAL) : 1}]
set limit [expr {[info exists ::env(GRT_OVERFLOW_LIMIT)] ? $::env(GRT_OVERFLOW_LIMIT) : 0}]
if {$overflow > $limit && $fatal} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "grt: $overflow overflowing gcells (at most $limit), see [file tail $report]"
}
