# Global routing layers of the top

# Derate every layer by 15%, not the platform's 25%. At 25% the south strip overflowed on the
# horizontal layers by one track in about 500 tiles, and 60 extra iterations did not clear it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
