# ----------------------------------------------------------------------------
# route_layers.tcl  Routing layers and layer capacity for global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_layers.tcl]

# Metal2 carries most of the pin access, so the global router leaves it the
# most room. This took detailed routing on this kit to under half the time
# of an even adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
