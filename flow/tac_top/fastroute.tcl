set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Over the slices M6 is the top's only east-west layer, and the global router
# counts only four of its nine tracks to a cell there before any adjustment.
# It is left at that, so that the buses cross the slices instead of going
# round them.
set_global_routing_layer_adjustment M6 0
