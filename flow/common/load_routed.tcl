# ----------------------------------------------------------------------------
# load_routed.tcl  Routed level at both corners for a repair
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(LOAD_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LOAD_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(LOAD_DB)
read_sdc $::env(LOAD_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/parasitics.tcl

# The platform's own exclusions, which the flow applies at every stage
set_dont_use $::env(LOAD_DONT_USE)
set layers [list -signal $::env(LOAD_ROUTING_LAYERS)]
if {[info exists ::env(LOAD_CLOCK_LAYERS)] && $::env(LOAD_CLOCK_LAYERS) ne ""} {
    lappend layers -clock $::env(LOAD_CLOCK_LAYERS)
}
set_routing_layers {*}$layers
