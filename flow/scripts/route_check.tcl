# ---------------------------------------------------------------------------
# route_check.tcl
# Router markers and extracted timing of the routed design
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_report.tcl]
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Markers the router left, one "violation type" line each
set markers 0
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc]} { error "route: no marker report $drc" }
set stream [open $drc]
foreach line [split [read $stream] "\n"] {
  if {[regexp -nocase {violation\s*type} $line]} { incr markers }
}
close $stream
puts "route: $::env(DESIGN_NAME) $markers router markers"

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
stage_report route extracted
set fatal [expr {[info exists ::env(ROUTE_CHECKS_FATAL)] ? $::env(ROUTE_CHECKS_FATAL) : 1}]
if {$markers && $fatal} { error "route: $markers router markers, see $drc" }
