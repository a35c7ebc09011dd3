# ---------------------------------------------------------------------------
# picture.tcl
# Small picture of a placed level
# ---------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DIR)/placed.def

# Cells and macros only; the straps and the M6 reserve would cover them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Misc/Instances/Names" false}

# Cells vanish below about 0.22 um a pixel, so the partitions get that
# scale and the top at most 600 pixels across
set die    [[ord::get_db_block] getDieArea]
set pixels [expr {int(min(600.0, [ord::dbu_to_microns [$die dx]] / 0.22))}]
save_image -width $pixels {*}$options $::env(LEVEL_DIR)/$::env(LEVEL).png
