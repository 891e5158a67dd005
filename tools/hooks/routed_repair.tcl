# ----------------------------------------------------------------------------
# routed_repair.tcl  Timing repair of a routed level in laypnr
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load_routed.tcl

# repair_routed_timing extracts, repairs, routes the changed nets again and
# takes back a round that loses. Sign-off extracts with 12% more
# capacitance, so limits keep 15% in hand and setup the level's margin.
repair_routed_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin 0.10 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -cap_margin 15 -slew_margin 15]
write_db $::env(LOAD_OUTPUT)
