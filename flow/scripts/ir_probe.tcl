# ---------------------------------------------------------------------------
# ir_probe.tcl
# Static IR drop of the placed grid
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 2_floorplan.sdc

set out [file dirname $::env(RESULTS_DIR)]
estimate_parasitics -placement

# The platform leaves M8 and M9 without resistance, which stops the solver
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Power of this level for the top, and each partition's own at the top
set power [lindex [sta::design_power [sta::cmd_corner]] 3]
set stream [open $out/power.txt w]
puts $stream $power
close $stream
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set file   $out/../$master/power.txt
  if {[[$inst getMaster] isBlock] && [file exists $file]} {
    set stream [open $file]
    set_pdnsim_inst_power -inst [$inst getName] -power [string trim [read $stream]]
    close $stream
  }
}

# Supply at the slow corner; the net is fed over its pins on their top layer
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}]
  analyze_power_grid -net $net -error_file $out/ir_$net.rpt
}
