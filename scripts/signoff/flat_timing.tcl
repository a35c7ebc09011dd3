# ---------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold across the hierarchy, one corner and mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set out      $::env(FLAT_OUT)
set setup_ps $::env(FLAT_SETUP_UNCERTAINTY)
set hold_ps  $::env(FLAT_HOLD_UNCERTAINTY)
file mkdir $out

# The specification's margins replace the SDC's
set_clock_uncertainty -setup $setup_ps [all_clocks]
set_clock_uncertainty -hold  $hold_ps  [all_clocks]

# Worst slack, negative sum and failing endpoints of one side
proc ::flat_side {side} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  return [list $worst $total $failing]
}

set figures {}
set misses 0
lassign [::flat_side max] setup_wns setup_tns setup_failing
lassign [::flat_side min] hold_wns hold_tns hold_failing
if {$setup_wns > 1e9 || $hold_wns > 1e9} {
  puts "flat_timing: no constrained path in mode $mode"
  exit 2
}
foreach {name wns tns failing} [list setup $setup_wns $setup_tns $setup_failing hold $hold_wns $hold_tns $hold_failing] {
  set good [expr {$wns >= 0}]
  if {!$good} { incr misses }
  lappend figures [format "  %-5s wns %8.1f ps  tns %10.1f ps  %6d endpoints  %s" \
    $name $wns $tns $failing [expr {$good ? "ok" : "MISS"}]]
}

# Worst paths through each partition's boundary
set report [open $out/paths_${mode}_${corner}.rpt w]
set boundary {}
dict for {module names} $::flat_instances {
  foreach name $names {
    foreach side {max min} {
      set paths [find_timing_paths -through [get_pins $name/*] -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        puts "flat_timing: no constrained path through the boundary of $name"
        exit 2
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      lappend boundary [format "  %-8s %-5s %8.1f ps  %s -> %s" $name [expr {$side eq "max" ? "setup" : "hold"}] \
        $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      puts $report "---- $name, worst [expr {$side eq "max" ? "setup" : "hold"}] path through the boundary"
      puts $report [sta::with_output_to_variable text {
        report_checks -through [get_pins $name/*] -path_delay $side -format full_clock_expanded -digits 1
      }; set text]
    }
  }
}
puts $report "---- worst setup path"
puts $report [sta::with_output_to_variable text {report_checks -path_delay max -format full_clock_expanded -digits 1}; set text]
puts $report "---- worst hold path"
puts $report [sta::with_output_to_variable text {report_checks -path_delay min -format full_clock_expanded -digits 1}; set text]
close $report

# Figures
puts "flat_timing: $::flat_top, mode $mode, corner $corner, clocks [expr {$::flat_tree ? {propagated} : {ideal}}]"
puts "  parasitics: [join $::flat_sources {, }]"
puts "  uncertainty: setup $setup_ps ps, hold $hold_ps ps"
if {[dict size $::flat_reference]} {
  puts "  port budgets from the mean clock arrival over the top's own registers:\
[join [lmap {clock count} $::flat_reference {list $clock $count}] {, }]"
}
puts [join $figures "\n"]
puts "  worst paths through partition boundaries:"
puts [join $boundary "\n"]
puts "  paths: $out/paths_${mode}_${corner}.rpt"
if {$misses} {
  puts "flat_timing: $mode $corner FAIL"
  exit 1
}
puts "flat_timing: $mode $corner pass"
exit 0
