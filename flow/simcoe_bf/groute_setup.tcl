source [file join [file dirname [info script]] macro_antennas.tcl]

# LAYER ADJUSTMENTS
# The SRAMs block Metal1 to Metal4, so every north-south wire past the bank tower runs on Metal2
# and Metal4 in the corridor, the column gap and the hub. With Metal2 at 0.65 and Metal3 at 0.5,
# as at the lane, and again at 0.35 and 0.3, global route did not converge there. At 0.2 it
# ended with no overflow and Metal2 17.5% used.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
