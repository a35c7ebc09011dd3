# ---------------------------------------------------------------------------
# report_place.tcl
# Placed timing, design checks and the placed DEF
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACE_ODB) 2_floorplan.sdc

set stage  $::env(PLACE_STAGE)
set level  $::env(DESIGN_NAME)
set out    [file dirname $::env(RESULTS_DIR)]
set block  [ord::get_db_block]
set errors {}

# Timing at the slow corner
estimate_parasitics -placement
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set start [get_full_name [get_property $path startpoint]]
set end   [get_full_name [get_property $path endpoint]]
set report [open $out/timing_$stage.rpt w]
puts $report [format "%-8s %-12s wns %8.1f ps  tns %10.1f ps" $level $stage $wns $tns]
puts $report "worst path: $start -> $end"
close $report
puts [format "timing: %s %s wns %.1f ps tns %.1f ps, %s -> %s" $level $stage $wns $tns $start $end]
report_checks -path_delay max -format full_clock_expanded -digits 1 > $out/paths_$stage.rpt

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $out/unconstrained_$stage.rpt
set stream [open $out/unconstrained_$stage.rpt]
set text [read $stream]
close $stream
if {[regexp -nocase {unconstrained endpoint} $text]} { lappend errors "unconstrained endpoints, see unconstrained_$stage.rpt" }

# Constraints that match nothing, as the flow read them
set log $::env(LOG_DIR)/1_synth.log
if {![file exists $log]} {
  lappend errors "no constraint log $log"
} else {
  set stream [open $log]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {STA-[0-9]+.*(not found|does nothing)} $line]} { lappend errors "constraint: $line" }
  }
  close $stream
}

# Macros legal: placed, fixed, inside the core, on the grid, apart
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend errors "macro $name not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend errors "macro $name outside the core" }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { lappend errors "macro $name off grid" }
  foreach {other obox} $boxes {
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} { lappend errors "macro $name overlaps $other" }
  }
  lappend boxes $name $box
}

# Supplies reach every pin; before legalization only the fixed ones
set scope [expr {$stage eq "gpl" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$scope} message]} { lappend errors "supply $net: $message" }
}
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
  }
}
if {$unpowered} { lappend errors "$unpowered supply pins unconnected" }

# Placed design for the early sign-off and the floorplan check
write_def $out/placed.def

# A level still under repair may be placed on with its misses listed
set fatal [expr {[info exists ::env(PLACE_CHECKS_FATAL)] ? $::env(PLACE_CHECKS_FATAL) : 1}]
set stream [open $out/checks_$stage.rpt w]
foreach error $errors {
  puts "error: $error"
  puts $stream $error
}
close $stream
if {[llength $errors] && $fatal} { error "[llength $errors] placement checks failed" }
puts "checks: $level $stage, [llength $errors] misses"
