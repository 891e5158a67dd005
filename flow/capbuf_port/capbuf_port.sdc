# ----------------------------------------------------------------------------
# capbuf_port.sdc  Layout constraints of the port partition
# ----------------------------------------------------------------------------

source $::env(CONSTRAINTS_DIR)/capbuf_port_gbe.sdc

# Layout runs in gigabit mode with the test pins free, so that the scan
# enable pins and shift paths are timed and repaired as well.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Shift clock
# ============================================================================

# In shift mode scan_clk reaches the receive tree through its test mux and
# the core tree through core_clk, so paths between the two trees and the
# outputs of the core tree are timed against one clock. Layout times
# scan_clk beside the functional clocks, so that its pin gets a clock
# buffer and not a port buffer, and hold is repaired on those paths.
set scan_period 50.000
create_clock -name scan_clk -period $scan_period -add [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# scan_clk never runs with the functional clocks
set_clock_groups -physically_exclusive -group scan_clk -group {rx_clk core_clk}

# Hold of the outputs against the shift clock. Their setup in shift is
# far from binding, and a maximum here would add to the functional bound
# on the scan outputs.
set outside [at_mean_arrival scan_clk]
set shift_outputs [get_ports {head_valid head_done head_discard head_desc* head_hits*
                              rec_valid rec_data* rec_last cfg_done cfg_rdata* cfg_error live
                              scan_out*}]
set_output_delay {*}$outside -min 0.0                          -add_delay $shift_outputs
