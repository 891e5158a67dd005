# ----------------------------------------------------------------------------
# clock_layers.tcl  Signal and clock trunk routing layers
# ----------------------------------------------------------------------------

# A level that sets CLOCK_ROUTING_LAYERS routes the nets between clock tree
# cells on those layers alone. The tree is built after this setting too, so
# that it prices its wires on the layers that they are routed on.
set layers [list -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
    lappend layers -clock $::env(CLOCK_ROUTING_LAYERS)
}
set_routing_layers {*}$layers
