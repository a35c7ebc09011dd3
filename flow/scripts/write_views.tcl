# ---------------------------------------------------------------------------
# write_views.tcl
# Partition abstract and timing view for the top
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACE_ODB) 2_floorplan.sdc

set level $::env(DESIGN_NAME)
set block [ord::get_db_block]

# The M6 reserve is free for the top, so it leaves the abstract
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $::env(RESULTS_DIR)/$level.lef

# Timing view at the slow corner, from placement parasitics
estimate_parasitics -placement
write_timing_model -library_name ${level}_lib $::env(RESULTS_DIR)/$level.lib
