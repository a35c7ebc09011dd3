# ---------------------------------------------------------------------------
# route_probe.tcl
# Global route of the placed design for congestion
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 2_floorplan.sdc

set out [file dirname $::env(RESULTS_DIR)]
source $::env(FASTROUTE_TCL)

# The clock is still ideal here, so its nets route as signals
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "timing: %s global route wns %.1f ps tns %.1f ps" $::env(DESIGN_NAME) $wns $tns]
