# ----------------------------------------------------------------------------
# cts_setup.tcl  Tree options and clock trunk layers of the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. tools hooks cts_options.tcl]
source [file join [file dirname [info script]] .. common clock_layers.tcl]
