# ----------------------------------------------------------------------------
# clock_layers.tcl  Signal and clock trunk routing layers
# ----------------------------------------------------------------------------

# A level that sets CLOCK_ROUTING_LAYERS routes the nets between clock tree
# cells on those layers alone. The tree is built after this setting too, so
# that it prices its wires on the layers that they are routed on. The tree
# stage does not see MIN_ROUTING_LAYER and MAX_ROUTING_LAYER, so it reads
# the signal layers from SIGNAL_ROUTING_LAYERS.
if {[info exists ::env(MIN_ROUTING_LAYER)] && [info exists ::env(MAX_ROUTING_LAYER)]} {
    set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
    set signal_layers $::env(SIGNAL_ROUTING_LAYERS)
}
set layers [list -signal $signal_layers]
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
    lappend layers -clock $::env(CLOCK_ROUTING_LAYERS)
}
set_routing_layers {*}$layers
