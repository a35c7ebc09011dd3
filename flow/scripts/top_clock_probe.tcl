# ---------------------------------------------------------------------------
# top_clock_probe.tcl
# Top clock pin slew and port register spread
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_ODB) 2_floorplan.sdc

# Constraints as the sign-off reads them after the tree
set ::clock_tree_built 1
source $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set parasitics [expr {[info exists ::env(PROBE_PARASITICS)] ? $::env(PROBE_PARASITICS) : "placement"}]
estimate_parasitics -$parasitics

set out    [file dirname $::env(RESULTS_DIR)]
set corner $::env(CORNERS)
set stem   "[file rootname $::env(PROBE_ODB)] ($parasitics)"
set period [get_property [get_clocks clk] period]
set slew_limit  60.0
set spread_limit [expr {0.05 * $period}]
set lines {}

# Clock pin slew at the sinks: registers, clock gates and partitions
set block [ord::get_db_block]
set worst 0.0
set worst_pin ""
set over 0
set sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} { continue }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} { continue }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} { continue }
    set slew [get_property $pin slew_max]
    incr sinks
    if {$slew > $slew_limit} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
lappend lines [format "%s %s clock pin slew: worst %.1f ps at %s, %d of %d sinks over %.0f ps" \
  $stem $corner $worst $worst_pin $over $sinks $slew_limit]

# Port registers: ends of paths from the functional inputs, starts of
# paths to the functional outputs
set inputs  [get_ports -filter "direction == input" {cli* wlk_* ahb_*}]
set outputs [get_ports -filter "direction == output" {cli* wlk_* ahb_*}]
set registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  if {[get_property $pin is_port]} { continue }
  dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}
if {![dict size $registers]} { error "clock probe: no register on a port path" }

# Spread of each clock's port registers around the mean of all its
# registers, each arrival midway between early and late. Clock gates are no
# sinks of the tree, and come early by design.
foreach clock {clk hclk} {
  set mean [expr {[mean_clock_arrival $clock] * 1.0}]
  set high ""
  set low  ""
  set late 0
  set count 0
  set latest ""
  set outliers {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet $name/CLK]
    if {![llength $pin] || [string match ICG* [get_property [get_cells $name] ref_name]]} { continue }
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap item $clocks {get_name $item}] $clock] < 0} { continue }
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
    if {abs($arrival - $mean) > $spread_limit} {
      incr late
      lappend outliers [list [expr {abs($arrival - $mean)}] [format "  %s %s %-60s %7.1f ps" $stem $corner $name [expr {$arrival - $mean}]]]
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
      set latest $name
    }
    if {$low eq "" || $arrival < $low} { set low $arrival }
  }
  if {!$count} { continue }
  set spread [expr {max($high - $mean, $mean - $low)}]
  lappend lines [format "%s %s %s port registers: mean arrival %.1f ps, %.1f to %.1f ps, spread %.1f ps, %d of %d over %.1f ps, latest %s" \
    $stem $corner $clock $mean $low $high $spread $late $count $spread_limit $latest]
  lappend lines {*}[lmap item [lrange [lsort -real -decreasing -index 0 $outliers] 0 19] {lindex $item 1}]
}

set stream [open $out/clock_probe.rpt a]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
