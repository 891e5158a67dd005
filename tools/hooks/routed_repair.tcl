# ----------------------------------------------------------------------------
# routed_repair.tcl  Timing repair of a routed level in laypnr
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load_routed.tcl

# repair_routed_timing extracts, repairs, routes the changed nets again and
# takes back a round that loses. Its extraction has one model for both
# corners and no corner factor, whereas sign-off adds 12% capacitance at the
# slow corner. A bank output that the repair left at 57 fF read 64.07 fF at
# sign-off on run T9, against its 64 fF limit, so limits keep 20% in hand
# and setup the level's margin. Hold
# keeps 0.10 ns, above the 0.08 ns by which sign-off's fast corner read hold
# below the router's extraction at single endpoints of the top.
repair_routed_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin 0.10 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -cap_margin 20 -slew_margin 20]
write_db $::env(LOAD_OUTPUT)
