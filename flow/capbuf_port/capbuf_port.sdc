# ----------------------------------------------------------------------------
# capbuf_port.sdc  Layout constraints of the port partition
# ----------------------------------------------------------------------------

source $::env(CONSTRAINTS_DIR)/capbuf_port_gbe.sdc

# Layout runs in gigabit mode with the test pins free, so that the scan
# enable pins and shift paths are timed and repaired as well.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
