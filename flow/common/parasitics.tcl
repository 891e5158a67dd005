# ----------------------------------------------------------------------------
# parasitics.tcl  Wire RC and on-chip variation for every stage
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# 5% OCV on cell and wire delays
set_timing_derate -early 0.95
set_timing_derate -late  1.05
