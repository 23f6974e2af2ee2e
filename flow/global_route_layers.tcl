# Global-route capacity by layer

# Metal2 carries the pin escapes and is the slowest layer to detail-route,
# so the global router leaves most of it free. The placer has already run
# with the platform's flat adjustment, so these take effect here only.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
