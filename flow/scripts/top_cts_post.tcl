# ---------------------------------------------------------------------------
# top_cts_post.tcl
# Top port budgets from the built tree, and repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again now that the tree stands
set ::clock_tree_built 1
source $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Scan enable stays free in the flow, so that the shift paths between
# neighbouring flops get their hold repair; sign-off holds it in each mode.
# Its own paths are left out here: it is a constant in either mode, with the
# 10 ns shift period in the scan mode, while the flow would time it at the
# core period, into the fabric registers too.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Scan enable tree, rebuilt by location. The tree that placement leaves
# behind is timed under case analysis and ignores where its loads lie: in
# top-34 one BUFx2 drove 16 scan enables from x = 68 to 128 um, at 370 ps
# in sign-off, and 440 of its 641 slew misses were scan enables. The old
# buffers go, and each level below groups the loads of the port's net by
# squares of the die, a buffer at the middle of each group.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_en [$block findNet scan_en]

set scan_tree {}
set nets [list $scan_en]
while {[llength $nets]} {
  set net  [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
    lappend scan_tree [$inst getName]
    lappend nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $scan_tree]} { remove_buffers {*}$scan_tree }

# One level: a buffer for each group of the net's loads
proc ::top_scan_level {net pitch most cell level} {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict lappend groups "[expr {$x / $pitch}],[expr {$y / $pitch}]" [list $x $y $name]
  }
  set added {}
  foreach key [dict keys $groups] {
    set loads [lsort -integer -index 0 [dict get $groups $key]]
    for {set first 0} {$first < [llength $loads]} {incr first $most} {
      set group [lrange $loads $first [expr {$first + $most - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set pins [get_pins [lmap load $group {lindex $load 2}]]
      lappend added [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_tree_$level -net_name scan_tree_$level]
    }
  }
  return $added
}

# Levels: 12 um squares of at most 16 loads, then squares four times as
# wide. Squares of 192 um left wires of 265 um to a level (267 ps at
# sign-off in top-35), and the port drove the last five across the die
# (996 ps), so the port's net goes to the slew repair below instead.
set levels {
  12.0 16 BUFx4f_ASAP7_75t_R
  48.0 12 BUFx6f_ASAP7_75t_R
}
set built {}
set level 0
foreach {pitch most cell} $levels {
  lappend built {*}[::top_scan_level $scan_en [expr {round($pitch * $dbu)}] $most $cell $level]
  incr level
}
set_dont_touch $built

# The port's net: repeaters from the slew repair, with every other net held
set held {}
foreach net [$block getNets] {
  if {$net ne $scan_en && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin 20
foreach net $held { $net setDoNotTouch 0 }
puts "cts: scan enable tree of [llength $scan_tree] buffers replaced by [llength $built] in $level levels, below the port's repeaters"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

stage_report cts placement
