# The band's east-west traffic runs on Metal3 and Metal5, which carry nearly all of the
# demand beside the merges. At 0.3 on every layer, the global route of a top over the
# 1,236 um partitions ended with 10 units of horizontal overflow on those two layers,
# none above 1 in a tile, at 41% and 38% of their derated tracks (trial E46).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.2
set_global_routing_layer_adjustment TopMetal1 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
