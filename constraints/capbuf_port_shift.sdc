# -----------------------------------------------------------------------------
# capbuf_port_shift.sdc  Port partition, scan shift mode
# -----------------------------------------------------------------------------

set mode        shift
set constraints [file dirname [info script]]

# =============================================================================
# Clocks
# =============================================================================

set scan_period 50.000

# The top puts scan_clk on its core root as well, so the core_clk pin
# carries the same shift clock. It is named apart here because the two pins
# are reached through different trees of the top.
create_clock -name scan_clk  -period $scan_period [get_ports scan_clk]
create_clock -name scan_core -period $scan_period [get_ports core_clk]

set_clock_uncertainty -setup 1.500 [get_clocks {scan_clk scan_core}]
set_clock_uncertainty -hold  0.050 [get_clocks {scan_clk scan_core}]

source $constraints/capbuf_port_pins.tcl

# =============================================================================
# Mode
# =============================================================================

# Put scan_clk on the receive root and select the scan input of every flop,
# which leaves gmii_rx_clk idle.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set rx_clock    scan_clk
set rx_period   $scan_period
set core_clock  scan_core
set core_period $scan_period

source $constraints/capbuf_port_interface.tcl
