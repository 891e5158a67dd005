# ----------------------------------------------------------------------------
# parasitics.tcl  Wire RC and on-chip variation for every stage
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Via resistance per cut in kohm, from the SG13G2 technology LEF, cut layer
# RESISTANCE. The platform's settings take a tenth of these, which sign-off
# does not, so they are set again here. They are stored in the database, so
# the final extraction reads them too.
set_layer_rc -via Via1    -resistance 20.0E-3
set_layer_rc -via Via2    -resistance 20.0E-3
set_layer_rc -via Via3    -resistance 20.0E-3
set_layer_rc -via Via4    -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance  4.0E-3
set_layer_rc -via TopVia2 -resistance  2.2E-3

# 5% OCV on cell and wire delays
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Sign-off times extracted wires with 12% more capacitance at the slow corner
# and 12% less at the fast corner. Extraction has one model for both, so
# timing of a routed level scales its SPEF by these factors.
set ::corner_wire_capacitance {slow 1.12 fast 0.88}
