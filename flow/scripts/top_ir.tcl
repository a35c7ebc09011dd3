# ---------------------------------------------------------------------------
# top_ir.tcl
# Static IR drop of the top grid from its bumps
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_ODB) $::env(IR_SDC)

set out [file dirname $::env(RESULTS_DIR)]
estimate_parasitics -placement

# The platform leaves M8 and M9 without resistance, which stops the solver
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each partition draws its own power at its M6 pins
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set file   $out/../$master/power.txt
  if {[[$inst getMaster] isBlock]} {
    if {![file exists $file]} { error "ir: no power figure for $master at $file" }
    set stream [open $file]
    set_pdnsim_inst_power -inst [$inst getName] -power [string trim [read $stream]]
    close $stream
  }
}

# Supply at the slow corner, fed at the bump points only
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}]
  analyze_power_grid -net $net -vsrc $out/bumps_$net.vsrc -error_file $out/ir_$net.rpt \
    -voltage_file $out/ir_$net.csv
}
