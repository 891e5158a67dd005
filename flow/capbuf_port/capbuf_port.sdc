# ----------------------------------------------------------------------------
# capbuf_port.sdc  Layout constraints of the port partition
# ----------------------------------------------------------------------------

source $::env(CONSTRAINTS_DIR)/capbuf_port_gbe.sdc

# Layout runs in gigabit mode with the test pins free, so that the scan
# enable pins, shift paths and capture paths are timed and repaired as well.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Shift clock
# ============================================================================

# In shift mode scan_clk reaches the receive tree through its test mux and
# the core tree through core_clk, as scan_core, and paths between the two
# trees and the outputs of the core tree are timed. Layout times both beside
# the functional clocks, so that the scan_clk pin gets a clock buffer and
# not a port buffer, and hold is repaired on those paths.
set scan_period 50.000
create_clock -name scan_clk  -period $scan_period -add [get_ports scan_clk]
create_clock -name scan_core -period $scan_period -add [get_ports core_clk]
set_clock_uncertainty -setup 1.500 [get_clocks {scan_clk scan_core}]
set_clock_uncertainty -hold  0.050 [get_clocks {scan_clk scan_core}]
source $::env(CONSTRAINTS_DIR)/capbuf_port_pins.tcl

# The shift clocks never run with the functional clocks
set_clock_groups -physically_exclusive -group {scan_clk scan_core} -group {rx_clk core_clk}

# Hold of the outputs against the shift clocks. Their setup in shift is
# far from binding, and a maximum here would add to the functional bound
# on the scan outputs.
set outside [at_mean_arrival scan_core]
set shift_outputs [get_ports {head_valid head_done head_discard head_desc* head_hits*
                              rec_valid rec_data* rec_last cfg_done cfg_rdata* cfg_error live
                              scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0.0                          -add_delay $shift_outputs
set outside [at_mean_arrival scan_clk]
set_output_delay {*}$outside -min 0.0 -add_delay [get_ports {scan_out[0] scan_out[1]}]

# Hold of the scan inputs against the shift clocks
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {scan_in[0] scan_in[1]}]
set outside [at_mean_arrival scan_core]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {scan_in[2] scan_in[3]}]

# In the test modes the time bus comes from the top's core tree and its
# first synchronizer stage loads it on the receive tree, so its hold is
# repaired against the shift clocks as well, with the top's minimum delay.
set_input_delay {*}$outside -min $time_bus_min -add_delay [get_ports time_gray*]
