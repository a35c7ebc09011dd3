# ---------------------------------------------------------------------------
# views.tcl
# Routed partition abstract and timing view of one corner
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set level  $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set out    $::env(VIEW_DIR)
set block  [ord::get_db_block]
if {[llength $corner] != 1} { error "views: one corner a session, not $corner" }

# The functional constraints without set_driving_cell, which the model
# would add to every arc of the clock port
set stream [open $::env(VIEW_SDC)]
set text [read $stream]
close $stream
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
set sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set stream [open $sdc w]
puts $stream [join $kept "\n"]
close $stream

# Port budgets from the built tree. Scan enable stays free, so that the
# model holds the shift arcs as well as the functional ones.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

write_timing_model -scene $corner -library_name ${level}_$corner $out/${level}_$corner.lib
puts "views: $out/${level}_$corner.lib"

# The abstract is the same at every corner: it is written with the slow view
if {$corner eq "slow"} {
  # The abstract closes M1 to M5 and all of M6 but the reserve bands, which
  # stay free for the top. A margin at the edge keeps the pins in reach.
  set tech   [ord::get_db_tech]
  set die    [$block getDieArea]
  set margin [expr {[$tech getDbUnitsPerMicron]}]
  set x0 [expr {[$die xMin] + $margin}]
  set x1 [expr {[$die xMax] - $margin}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {![llength $bands]} { error "views: no M6 reserve bands in $level" }
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [expr {[$die yMin] + $margin}] \
      $x1 [expr {[$die yMax] - $margin}]
  }
  set low [expr {[$die yMin] + $margin}]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band band_low band_high
    if {$band_low > $low} { odb::dbObstruction_create $block [$tech findLayer M6] $x0 $low $x1 $band_low }
    set low $band_high
  }
  set high [expr {[$die yMax] - $margin}]
  if {$high > $low} { odb::dbObstruction_create $block [$tech findLayer M6] $x0 $low $x1 $high }
  # Exact shapes: the default growth merged edge wires over 15 pins
  write_abstract_lef -bloat_factor 0 $out/$level.lef

  # Cuts in the open margin
  # The abstract holds no via, so the top's router saw the bare pin and
  # landed its own cut within the cut spacing of ours (top-37: 23 V4
  # markers at the fill's pins). Every routed cut outside the closed area
  # is added to the abstract's obstructions.
  set units [$tech getDbUnitsPerMicron]
  set y0 [expr {[$die yMin] + $margin}]
  set y1 [expr {[$die yMax] - $margin}]
  set cuts {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} { continue }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} { continue }
        set left   [expr {$x + [$box xMin]}]
        set right  [expr {$x + [$box xMax]}]
        set bottom [expr {$y + [$box yMin]}]
        set top    [expr {$y + [$box yMax]}]
        if {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1} { continue }
        dict lappend cuts [$layer getName] [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {$left / double($units)}] [expr {$bottom / double($units)}] \
          [expr {$right / double($units)}] [expr {$top / double($units)}]]
      }
    }
  }
  if {![dict size $cuts]} { error "views: no routed cut in the margin of $level" }

  set lines {}
  dict for {layer rects} $cuts {
    lappend lines "    LAYER $layer ;"
    lappend lines {*}$rects
    puts "views: [llength $rects] $layer cuts in the margin"
  }
  set stream [open $out/$level.lef]
  set text [read $stream]
  close $stream
  set tail "  END\nEND $level\n"
  set at [string last $tail $text]
  if {$at < 0} { error "views: no OBS block at the end of $out/$level.lef" }
  set stream [open $out/$level.lef w]
  puts -nonewline $stream "[string range $text 0 [expr {$at - 1}]][join $lines "\n"]\n[string range $text $at end]"
  close $stream
  puts "views: $out/$level.lef"
}
