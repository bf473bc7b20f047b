# Clock nets on M5 to M7, the layers that the tree's wire estimate assumed

set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
