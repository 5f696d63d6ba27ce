# LAYER ADJUSTMENTS
# Metal2 carries most of the pin access, and crowding it slows the detailed
# router, so global routing leaves it two thirds free. With no signals on
# Metal5, Metal3 keeps the light adjustment of the layers above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
