# ---------------------------------------------------------------------------
# final_report.tcl
# Extracted timing of the final design at each corner
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_report.tcl]
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# One extraction, read for each corner: a file read once serves only the
# first, and the fast corner's hold then drifts
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final_corners.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_corners.spef
}

stage_report final extracted
