# -----------------------------------------------------------------------------
# capbuf_port_shift.sdc  Port partition, scan shift mode
# -----------------------------------------------------------------------------

set mode        shift
set constraints [file dirname [info script]]

# =============================================================================
# Clocks
# =============================================================================

set scan_period 50.000

# The top puts scan_clk on its core root, so the core_clk pin carries the
# same clock as scan_clk and both trees are timed as one clock.
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk core_clk}]

set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# =============================================================================
# Mode
# =============================================================================

# Put scan_clk on the receive root and select the scan input of every flop,
# which leaves gmii_rx_clk idle.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set rx_clock    scan_clk
set rx_period   $scan_period
set core_clock  scan_clk
set core_period $scan_period

source $constraints/capbuf_port_interface.tcl
