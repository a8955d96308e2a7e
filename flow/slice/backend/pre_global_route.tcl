# Global-route capacity for the slice

# A crowded Metal2 slows the detailed router most, so it keeps the largest
# reserve. SRAM 0 blocks Metal1 to Metal4 across three quarters of the core
# width, and every vertical wire between the bands below and above it passes
# the channel at its right end, so Metal2 and Metal3 keep less in reserve
# than the usual 0.65 and 0.5, which overflowed there.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15
