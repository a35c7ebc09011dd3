# ---------------------------------------------------------------------------
# write_views.tcl
# Partition abstract and timing view for the top
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACE_ODB) 2_floorplan.sdc

set level $::env(DESIGN_NAME)
set block [ord::get_db_block]

# Timing view at the slow corner, from placement parasitics. It comes first,
# because the closed layers below would reroute every estimated wire.
estimate_parasitics -placement
write_timing_model -library_name ${level}_lib $::env(RESULTS_DIR)/$level.lib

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
write_abstract_lef $::env(RESULTS_DIR)/$level.lef
