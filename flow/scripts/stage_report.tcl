# ---------------------------------------------------------------------------
# stage_report.tcl
# Timing, clock, area and scan enable figures of a stage
# ---------------------------------------------------------------------------

# Worst slack and negative sum of one side at one corner, in ps
proc ::stage_slack {side corner} {
  set scope [expr {$corner eq "" ? {} : [list -scenes $corner]}]
  set ends [find_timing_paths -path_delay $side {*}$scope -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# Congested gcells in a congestion report, none if there is no report
proc ::grt_overflow {path} {
  if {![file exists $path]} { return 0 }
  set stream [open $path]
  set count [regexp -all -line {^violation type:.*congestion} [read $stream]]
  close $stream
  return $count
}

proc ::stage_report {stage parasitics} {
  set level  $::env(DESIGN_NAME)
  set out    [file dirname $::env(RESULTS_DIR)]
  set block  [ord::get_db_block]
  set errors {}
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {""}}]
  set summary [list "$level $stage ($parasitics parasitics)"]

  # Setup and hold
  foreach corner $corners {
    lassign [::stage_slack max $corner] wns tns setup_failing
    lassign [::stage_slack min $corner] whs ths hold_failing
    lappend summary [format "  %-5s setup wns %7.1f ps tns %9.1f ps (%d)  hold wns %7.1f ps tns %9.1f ps (%d)" \
      $corner $wns $tns $setup_failing $whs $ths $hold_failing]
  }

  # Limits
  lappend summary [format "  limits: %d slew, %d capacitance, %d fanout" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]

  # Cells
  set cells 0
  set area 0.0
  set slvt 0
  set hold_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getType] ne "CORE"} { continue }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $size}] }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  lappend summary [format "  cells %d, area %.1f um2, utilization %.1f %% with macros, SLVT %.1f %%, hold cells %.1f %% of area" \
    $cells $area [expr {100.0 * ($area + $macro_area) / $core_area}] \
    [expr {100.0 * $slvt / max($cells, 1)}] [expr {100.0 * $hold_area / max($area, 1e-9)}]]

  # Scan enable keeps its buffer tree: no scan flop without it, no net of
  # the tree with more loads than a tree would give
  set widest 0
  set loose 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      incr loose
      continue
    }
    set widest [expr {max($widest, [llength [$net getITerms]])}]
  }
  lappend summary "  scan enable: widest net $widest pins, $loose scan flops without it"
  if {$loose} { lappend errors "$loose scan flops lost scan_en" }
  if {$widest > 64} { lappend errors "scan_en tree lost: a net with $widest pins" }

  set stream [open $out/report_$stage.rpt w]
  puts $stream [join $summary "\n"]
  foreach corner $corners {
    set scope [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    puts $stream "\n---- clock at $corner"
    puts $stream [sta::with_output_to_variable text {report_clock_skew {*}$scope -digits 1}; set text]
    puts $stream [sta::with_output_to_variable text {report_clock_latency {*}$scope -digits 1}; set text]
    puts $stream "\n---- worst setup path at $corner"
    puts $stream [sta::with_output_to_variable text {report_checks -path_delay max {*}$scope -format full_clock_expanded -digits 1}; set text]
    puts $stream "\n---- worst hold path at $corner"
    puts $stream [sta::with_output_to_variable text {report_checks -path_delay min {*}$scope -format full_clock_expanded -digits 1}; set text]
  }
  foreach error $errors { puts $stream "error: $error" }
  close $stream

  puts [join $summary "\n"]
  foreach error $errors { puts "error: $error" }
  if {[llength $errors]} { error "[llength $errors] $stage checks failed" }
}
