# Each layer keeps the share of its tracks that detailed routing filled
# without a violation in the most congested gcells of a routed layout (99th
# percentile of gcells west of the data SRAMs): 9.2 of 15 tracks on Metal2,
# 11.9 of 17 on Metal3, 14.1 of 15 on Metal4 and 13.0 of 17 on Metal5.
# TopMetal1 holds no pins, and its power straps are blockages already, so
# every free track of it counts.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.25
set_global_routing_layer_adjustment TopMetal1 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
