# ---------------------------------------------------------------------------
# clock_transition.tcl
# Transition on every pin of every clock net
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

set corner     $::env(FLAT_CORNER)
set out        $::env(FLAT_OUT)
set limit      $::env(CLOCK_LIMIT)
set partitions [expr {[info exists ::env(CLOCK_PARTITIONS)] ? $::env(CLOCK_PARTITIONS) : {}}]
file mkdir $out

# Built tree and extracted wires only
if {!$::flat_tree} {
  puts "clock_transition: no clock tree yet in [join $::flat_sources {, }]"
  exit 2
}
dict for {level facts} $::flat_facts {
  if {[dict get $facts parasitics] ne "extracted"} {
    puts "clock_transition: $level has [dict get $facts parasitics] parasitics, not extracted ones"
    exit 2
  }
}

# Kind of a pin on a clock net. Macros and partitions come before
# registers, since their clock pins are register clocks too.
proc ::clock_kind {pin partitions} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $partitions} { return partition }
  if {![string match *_ASAP7_75t_* $master]} { return macro }
  if {[get_property $pin is_register_clock]} { return register }
  if {[string match ICG* $master]} { return gate }
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} { return buffer }
  return logic
}

# Clock pins: the clock ports and every leaf pin in a clock network
set pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set pins [get_full_name $source] [list port [get_property $source slew_max]]
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} { continue }
  dict set pins [get_full_name $pin] [list [::clock_kind $pin $partitions] [get_property $pin slew_max]]
}
if {![dict size $pins]} {
  puts "clock_transition: no pin on a clock net"
  exit 2
}

# Figures by kind
set kinds {port partition macro register gate buffer logic}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind [list 0 0 0.0]
}
set ranked {}
dict for {name entry} $pins {
  lassign $entry kind slew
  if {$slew eq "" || ![string is double $slew]} {
    puts "clock_transition: no transition at $name"
    exit 2
  }
  lassign [dict get $counts $kind] total over worst
  dict set counts $kind [list [incr total] [expr {$over + ($slew > $limit)}] [expr {max($worst, $slew)}]]
  lappend ranked [list $slew $kind $name]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
set misses [tcl::mathop::+ {*}[lmap {kind entry} $counts {lindex $entry 1}]]

set report [open $out/clock_transition_$corner.rpt w]
foreach entry $ranked {
  puts $report [format "%8.1f  %-10s %s" {*}$entry]
}
close $report

puts "clock_transition: $::flat_top, corner $corner, limit $limit ps"
puts "  parasitics: [join $::flat_sources {, }]"
puts [format "  %-10s %7s %7s %9s" kind pins over worst_ps]
foreach kind $kinds {
  lassign [dict get $counts $kind] total over worst
  if {!$total} { continue }
  puts [format "  %-10s %7d %7d %9.1f" $kind $total $over $worst]
}
puts "  worst pins:"
foreach entry [lrange $ranked 0 9] {
  lassign $entry slew kind name
  puts [format "  %8.1f  %-10s %s  %s" $slew $kind $name [expr {$slew > $limit ? "MISS" : "ok"}]]
}
puts "  pins: $out/clock_transition_$corner.rpt"
if {$misses} {
  puts "clock_transition: $corner FAIL, $misses pins over $limit ps"
  exit 1
}
puts "clock_transition: $corner pass"
exit 0
