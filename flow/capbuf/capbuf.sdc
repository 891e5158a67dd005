# ----------------------------------------------------------------------------
# capbuf.sdc  Layout constraints of the capture buffer top
# ----------------------------------------------------------------------------

source $::env(CONSTRAINTS_DIR)/capbuf_gbe.sdc

# Layout runs in gigabit mode with the test pins free, so that the scan
# enable tree and the shift paths are timed and repaired as well.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
