# ---------------------------------------------------------------------------
# handoff_views.tcl
# Top abstract, netlist, parasitics and timing view of one corner
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set level  $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set out    $::env(VIEW_DIR)
if {[llength $corner] != 1} { error "handoff: one corner a session, not $corner" }

# Functional constraints without set_driving_cell, which the model would
# count into every arc of the clock ports
set stream [open $::env(VIEW_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*set_driving_cell\s}]
close $stream
set sdc $::env(OBJECTS_DIR)/handoff_$corner.sdc
set stream [open $sdc w]
puts $stream [join $kept "\n"]
close $stream

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)

write_timing_model -scene $corner -library_name ${level}_$corner $out/${level}_$corner.lib
write_spef $out/${level}_$corner.spef
puts "handoff: $out/${level}_$corner.lib"

# Netlist, constraints and abstract are the same at every corner
if {$corner eq "slow"} {
  write_verilog $out/$level.v
  file copy -force $::env(VIEW_SDC) $out/$level.sdc
  # Each layer in use is closed over the die, which keeps the abstract small
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "handoff: $out/$level.lef"
}
