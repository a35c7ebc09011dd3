# ---------------------------------------------------------------------------
# top_fastroute.tcl
# Top global routing layers and capacity margins
# ---------------------------------------------------------------------------

# Layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Margins for pin access. M3 to M5 keep the fill's margins, and M6 and M7
# carry only through routes at the top, over the partitions and along the
# channels, so they keep less in hand.
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
