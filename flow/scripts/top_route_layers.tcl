# Clock nets keep to M4 to M7, where the tree was estimated, and off the crowded lower layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
