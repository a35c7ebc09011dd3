# ---------------------------------------------------------------------------
# top_cts_pre.tcl
# Top clock wire values ahead of the tree
# ---------------------------------------------------------------------------

# The platform's clock wire is 51 ohm/um; the tree runs on M5, at 19
set_wire_rc -clock -layer M5
