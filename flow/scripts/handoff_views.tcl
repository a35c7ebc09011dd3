# ---------------------------------------------------------------------------
# handoff_views.tcl
# Hand-off views of one level and stepping
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

set level   $::env(DESIGN_NAME)
set corners $::env(CORNERS)
set write   $::env(HANDOFF_WRITE)
set out     $::env(HANDOFF_DIR)
set ::clock_tree_built 1

# ------------------------------------------------------- One corner --

if {"parasitics" in $write || "model" in $write} {
  if {[llength $corners] != 1} { error "handoff: parasitics and models take one corner a session, not $corners" }
  set corner $corners
}

if {"parasitics" in $write} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/${level}_$corner.spef
  puts "handoff: $out/${level}_$corner.spef"
}

# With several corners loaded, the fast model took the slow corner's clock
# to output, so each model is written in a session of its own corner.
# Driving cells are dropped while the constraints are read, because the
# model would count the clock port's driver into every arc.
if {"model" in $write} {
  read_spef $out/${level}_$corner.spef
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {}
  source $::env(HANDOFF_MODEL_SDC)
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]

  # Scan enable stays free, so that the model holds the shift arcs as well
  # as the functional ones
  unset_case_analysis [get_ports scan_en]

  # The port budgets above took the mean clock arrival before the wires
  # were timed. Reading the parasitics again times the SDC's loads too.
  read_spef $out/${level}_$corner.spef
  write_timing_model -scene $corner -library_name ${level}_$corner $out/${level}_$corner.lib
  puts "handoff: $out/${level}_$corner.lib"
}

# ------------------------------------------------------ Every corner --

if {"netlist" in $write} {
  write_verilog -remove_cells [find_physical_only_masters] $out/$level.v
  puts "handoff: $out/$level.v"
}

# The constraints are written as the timer holds them, with each port
# budget's reference pin resolved over every corner, as sign-off picks it.
# The files then need neither the sign-off helper nor the base files that
# the A1 constraints source.
if {"constraints" in $write} {
  foreach corner $corners {
    read_spef -corner $corner $out/${level}_$corner.spef
  }
  # Only the first mode has scenes. The others take their clock arrivals
  # from those scenes, which run the same tree.
  foreach mode $::env(HANDOFF_MODES) {
    set_mode $mode
    source $::env(HANDOFF_SDC_DIR)/${level}_$mode.sdc
    write_sdc -mode $mode $out/${level}_$mode.sdc
    puts "handoff: $out/${level}_$mode.sdc"
  }
}

# Each layer in use is closed over the die, which keeps the abstract small
if {"abstract" in $write} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "handoff: $out/$level.lef"
}
