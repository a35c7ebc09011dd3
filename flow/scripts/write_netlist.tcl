# ---------------------------------------------------------------------------
# write_netlist.tcl
# Netlist of a stage's database, for the equivalence check
# ---------------------------------------------------------------------------

set stage_odb $::env(RESULTS_DIR)/$::env(NETLIST_ODB)
read_db $stage_odb
write_verilog [file rootname $stage_odb].v
