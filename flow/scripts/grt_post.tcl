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

# Overflow of the routes as they stand. An incremental route that leaves
# none keeps the markers of an earlier route, so the markers are cleared and
# an incremental route judges every gcell edge afresh.
set block [ord::get_db_block]
foreach category [$block getMarkerCategories] {
  if {[string match "Global route*" [$category getName]]} { odb::dbMarkerCategory_destroy $category }
}
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report
global_route -start_incremental

# The repairs at global route can fold a port's buffer into a rebuilt gate,
# as placement's can (fill-18: c_req[19], c_req[20] and lk_valid[0]). Such a
# port gets a buffer again, at its pin, which the incremental route wires.
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
  if {![::bare_port $net]} { continue }
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set stem [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name grtbuf_$stem -net_name grtnet_$stem
  puts "grt: [$bterm getName] given a buffer again"
  incr rebuffered
}
if {$rebuffered} { detailed_placement }
global_route -end_incremental -congestion_report_file $report

# No input port is left without its buffer
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
  if {[::bare_port $net]} { lappend bare [$bterm getName] }
}
if {[llength $bare]} { error "grt: [llength $bare] input ports meet logic with no buffer: [lrange $bare 0 9]" }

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
