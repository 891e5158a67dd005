# ----------------------------------------------------------------------------
# scan_replace.tcl  Scan swap of the top, constraints restored
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common scan_replace.tcl]

# The swap rebuilds every flop under its own name, which drops each SDC
# exception that names flops, the time bus bound among them. The constraints
# of the synthesized netlist are read again to restore them.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
