# ---------------------------------------------------------------------------
# pdn_hook.tcl
# Supply check and M6 reserve after the grid
# ---------------------------------------------------------------------------

# Every supply reaches its pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# M6 bands for the top's buses, added after the straps so that pdngen keeps them
if {[file exists $::env(FLOORPLAN_DIR)/bands.tcl]} {
  source $::env(FLOORPLAN_DIR)/bands.tcl
}
