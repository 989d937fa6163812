# routing capacity by layer
# Pin access crowds Metal2, and a crowded Metal2 is what slows the detailed
# router most, so the global router leaves it half of its tracks. The trace
# bus repeaters in the channel between the north lane macros need the rest of
# Metal2 to Metal4 there, which a reserve of 0.65 and 0.15 overflowed.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
