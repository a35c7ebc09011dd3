# ---------------------------------------------------------------------------
# top_place_check.tcl
# Top placement checks, with delay-bounded endpoints
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 2_floorplan.sdc
estimate_parasitics -placement

set out    [file dirname $::env(RESULTS_DIR)]
set errors {}

proc read_lines {file} {
  if {![file exists $file]} { error "place check: no $file" }
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return $lines
}

# The reset synchronizers' first stages take the reset ports, which have no
# clock and are bounded by set_max_delay alone. The timer lists such an end
# as unconstrained, though it times the path under that bound, as sign-off
# does. An end passes here only where such a path reaches it.
set bounded 0
foreach line [read_lines $out/unconstrained_place.rpt] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || [string match "unconstrained*" $name]} { continue }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend errors "unconstrained endpoint $name not found"
    continue
  }
  set limit 0
  foreach end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
    if {[$end is_path_delay]} { set limit 1 }
  }
  if {$limit} {
    incr bounded
  } else {
    lappend errors "unconstrained endpoint $name"
  }
}

# Every other miss of the flow's placement check stands
foreach line [read_lines $out/checks_place.rpt] {
  if {$line ne "" && ![string match "unconstrained endpoints*" $line]} { lappend errors $line }
}

foreach error $errors { puts "error: $error" }
puts "place check: $::env(DESIGN_NAME), $bounded ends bounded by set_max_delay alone, [llength $errors] misses"
if {[llength $errors]} { error "[llength $errors] top placement checks failed" }
