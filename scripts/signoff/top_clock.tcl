# ---------------------------------------------------------------------------
# top_clock.tcl
# Clock arrival at port and boundary registers
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(FLAT_CORNER)
set share  0.05
set floor  30.0

if {!$::flat_tree} {
  puts "top_clock: no clock tree yet in [join $::flat_sources {, }]: arrivals cannot be measured"
  exit 2
}

# Clock pin arrival of a register, late and early, in ps
proc ::register_arrival {inst} {
  foreach pin [get_pins -quiet $inst/*] {
    if {![get_property $pin is_register_clock]} { continue }
    set times {}
    foreach side {max min} {
      set time [get_property $pin arrival_${side}_rise]
      if {$time ne "" && [string is double $time]} { lappend times $time }
    }
    return $times
  }
  return {}
}

proc ::register_clock {inst} {
  foreach pin [get_pins -quiet $inst/*] {
    if {[get_property $pin is_register_clock]} {
      set clocks [get_property $pin clocks]
      if {[llength $clocks]} { return [get_name [lindex $clocks 0]] }
    }
  }
  return ""
}

# Registers: instances of register pins, inside or outside the partitions
proc ::owner {name} {
  foreach {module names} $::flat_instances {
    foreach inst $names {
      if {[string match "$inst/*" $name]} { return $inst }
    }
  }
  return $::flat_top
}

# Register ends of a walk, in OpenSTA's command or the one of this build
proc ::walk {direction pins} {
  if {![llength $pins]} { return {} }
  if {$direction eq "forward"} {
    if {[info commands all_fanout] ne ""} { return [all_fanout -from $pins -endpoints_only -flat] }
    return [get_fanout -from $pins -endpoints_only]
  }
  if {[info commands all_fanin] ne ""} { return [all_fanin -to $pins -startpoints_only -flat] }
  return [get_fanin -to $pins -startpoints_only]
}

proc ::registers_of {pins} {
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash > 0} { dict set found [string range $name 0 [expr {$slash - 1}]] 1 }
  }
  return [dict keys $found]
}

# Top port registers: functional ports only, since scan and the resets end on
# chain heads and synchronizers
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && $name ni {rst_n hresetn}} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend outputs $port }
}
set groups {}
foreach inst [::registers_of [concat [::walk forward $inputs] [::walk back $outputs]]] {
  if {[::owner $inst] ne $::flat_top} { continue }
  dict lappend groups [list "$::flat_top ports" [::register_clock $inst]] $inst
}

# Partition boundary registers, all copies together
dict for {module names} $::flat_instances {
  foreach name $names {
    set ins {}
    set outs {}
    foreach pin [get_pins $name/*] {
      if {[string match scan_* [get_name $pin]] || [get_name $pin] in {clk rst_n scan_en}} { continue }
      if {[get_property $pin direction] eq "input"} { lappend ins $pin } else { lappend outs $pin }
    }
    foreach inst [::registers_of [concat [::walk forward $ins] [::walk back $outs]]] {
      if {[::owner $inst] ne $name} { continue }
      dict lappend groups [list "partition boundaries" [::register_clock $inst]] $inst
    }
  }
}
if {![dict size $groups]} {
  puts "top_clock: no port or boundary register found"
  exit 2
}

# Figures
set misses 0
set report [open $::env(FLAT_OUT)/clock_$corner.rpt w]
puts "top_clock: $::flat_top, corner $corner"
puts [format "  %-28s %6s %9s %9s %9s %9s %9s %9s  %s" group registers mean_ps min_ps max_ps skew_ps worst_ps limit_ps verdict]
foreach group [lsort [dict keys $groups]] {
  lassign $group label clock
  if {$clock eq ""} { continue }
  set period [get_property [get_clocks $clock] period]
  set limit  [expr {max($share * $period, $floor)}]
  set arrivals {}
  foreach inst [dict get $groups $group] {
    set times [::register_arrival $inst]
    if {![llength $times]} { continue }
    set late [tcl::mathfunc::max {*}$times]
    set early [tcl::mathfunc::min {*}$times]
    lappend arrivals [list $inst [expr {($late + $early) / 2}] $early $late]
  }
  if {![llength $arrivals]} {
    puts "top_clock: no arrival at the registers of $group"
    exit 2
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set low  [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]
  set high [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  set worst 0.0
  set farthest ""
  foreach entry $arrivals {
    lassign $entry inst middle early late
    puts $report [format "%-22s %-5s %-60s %8.1f %8.1f" $label $clock $inst $early $late]
    set off [expr {abs($middle - $mean)}]
    if {$off > $worst} {
      set worst $off
      set farthest $inst
    }
  }
  set good [expr {$worst <= $limit}]
  if {!$good} { incr misses }
  puts [format "  %-28s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" "$label $clock" [llength $arrivals] $mean $low $high \
    [expr {$high - $low}] $worst $limit [expr {$good ? "ok" : "MISS, farthest $farthest"}]]
}
close $report
puts "  arrivals midway between early and late; each register within 5% of the period or 30 ps"
puts "  of its group's mean, the larger"
if {$misses} {
  puts "top_clock: $corner FAIL"
  exit 1
}
puts "top_clock: $corner pass"
exit 0
