# ---------------------------------------------------------------------------
# cts_post.tcl
# Macro clocks on the register tree, port budgets and repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Leaf buffers of the register tree: their output net reaches registers
# and no other clock cell
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {*DF*} [[$inst getMaster] getName]]} { continue }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
  set net [$clock_pin getNet]
  set driver ""
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  if {$driver eq "" || !$registers_only || ![string match BUF* [[$driver getMaster] getName]]} { continue }
  dict set leaves [$driver getName] [$driver getLocation]
}
if {![dict size $leaves]} { error "cts: no leaf buffers on the register tree" }

# A macro clock pin loads as much as 40 register pins, so each macro gets a
# buffer of its own beside the leaf buffer nearest to it, driven from the
# same net. Its pins then see about the registers' latency.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  dict lappend macros $name $pin
}
dict for {name pins} $macros {
  set inst [$block findInst $name]
  set box  [[$inst findITerm [lindex $pins 0]] getBBox]
  set px   [expr {([$box xMin] + [$box xMax]) / 2}]
  set py   [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {leaf place} $leaves {
    lassign $place x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf   [$block findInst $best]
  set parent [[$leaf findITerm A] getNet]
  set stem   [string map {/ _ . _ [ _ ] _ \\ {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$stem]
  set net    [odb::dbNet_create $block clknet_macro_$stem]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins { [$inst findITerm $pin] connect $net }
  lassign [dict get $leaves $best] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s, beside %s, %.1f um away" $name [$buffer getName] $best \
    [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again now that the tree stands
set ::clock_tree_built 1
source $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Scan enable stays free in the flow, so that the shift paths between
# neighbouring flops get their hold repair; sign-off holds it in each mode
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

stage_report cts placement
