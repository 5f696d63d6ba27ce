source [file join [file dirname [info script]] lane_antennas.tcl]

# LAYER ADJUSTMENTS
# Metal2 and Metal3 are kept sparse for the detailed router, which spends most of its time there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
