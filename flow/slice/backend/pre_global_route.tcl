# Global-route capacity for the slice

# A crowded Metal2 slows the detailed router most, so it keeps the largest
# reserve. The SRAMs stand side by side at the top edge, so no wire between
# parts of the logic has to pass round one of them.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
