# ----------------------------------------------------------------------------
# parasitics.tcl  Wire RC and on-chip variation for every stage
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# 5% OCV on cell and wire delays
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Sign-off times extracted wires with 12% more capacitance at the slow corner
# and 12% less at the fast corner. Extraction has one model for both, so
# timing of a routed level scales its SPEF by these factors.
set ::corner_wire_capacitance {slow 1.12 fast 0.88}
