# ----------------------------------------------------------------------------
# routed_eco.tcl  Last fixes of one mode and corner on the routed top
# ----------------------------------------------------------------------------

# One corner a session, since a generated clock's latency mixes the corners
# when both are loaded, and the flow then misjudges hold between trees in
# shift mode. Each call fixes what one mode shows at one corner, on the
# routed wires, and routes the changed nets again.
define_corners $::env(ECO_CORNER)
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/parasitics.tcl
set_dont_use $::env(LOAD_DONT_USE)
set_routing_layers -signal $::env(LOAD_ROUTING_LAYERS)

# ------------------------------------------------------------------ Before
set extract [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$extract
puts "ECO $::env(ECO_CORNER) [file tail $::env(ECO_SDC)] before"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_capacitance -max_slew -violators

# ------------------------------------------------------------------ Repair
# Sign-off extracts with 12% more capacitance at the slow corner and 12%
# less at the fast one, so limits keep 20% and hold 0.15 ns in hand
repair_routed_timing -setup_margin 0.0 -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args $extract -design_args [list -cap_margin 20 -slew_margin 15]

# ------------------------------------------------------------------ After
extract_parasitics {*}$extract
puts "ECO $::env(ECO_CORNER) [file tail $::env(ECO_SDC)] after"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_capacitance -max_slew -violators
write_db $::env(ECO_OUTPUT)
