# ---------------------------------------------------------------------------
# top_cts_pre.tcl
# Top clock wire values and regions ahead of the tree
# ---------------------------------------------------------------------------

# The platform's clock wire is 51 ohm/um; the tree runs on M5, at 19
set_wire_rc -clock -layer M5

# Placement regions end here. Legalizing pushes every cell that is not a
# member out of a region, so the tree's leaves for the port queues stood at
# the corners of the X cluster's strip, 45 um from their registers
# (top-35: clock slew 85.9 ps at the typical corner). The tree and the
# repairs after it see no region, and the placed cells keep their places.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
