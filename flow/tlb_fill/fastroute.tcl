# ---------------------------------------------------------------------------
# fastroute.tcl
# Fill global routing layers and capacity margins
# ---------------------------------------------------------------------------

# Layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Margins for pin access. Cell pins are reached from M2, which keeps the
# stock quarter. The detailed router cleared the fill's first route with
# 2,586 overfull M3 edges and left no marker, so M3 keeps less. M4 to M6
# carry no pins, and their straps already count as blockages.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M6 0.10
