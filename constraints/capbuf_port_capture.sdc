# -----------------------------------------------------------------------------
# capbuf_port_capture.sdc  Port partition, scan capture mode
# -----------------------------------------------------------------------------

set mode        capture
set constraints [file dirname [info script]]

# =============================================================================
# Clocks
# =============================================================================

set scan_period 50.000

# As in shift, the top drives scan_clk onto the core_clk pin through its
# own core tree, so that pin is named apart from the scan_clk pin.
create_clock -name scan_clk  -period $scan_period [get_ports scan_clk]
create_clock -name scan_core -period $scan_period [get_ports core_clk]

set_clock_uncertainty -setup 1.500 [get_clocks {scan_clk scan_core}]
set_clock_uncertainty -hold  0.050 [get_clocks {scan_clk scan_core}]

source $constraints/capbuf_port_pins.tcl

# =============================================================================
# Mode
# =============================================================================

# Put scan_clk on the receive root and select the D input of every flop for
# the one capture edge. The clock gates follow their functional enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The pattern set holds both reset pins inactive through load, capture and
# unload. The synchronizers are bypassed in test mode, so a reset pulse
# would clear the state just loaded.
set_case_analysis 1 [get_ports {gmii_rx_rst_n core_rst_n}]

set rx_clock    scan_clk
set rx_period   $scan_period
set core_clock  scan_core
set core_period $scan_period

source $constraints/capbuf_port_interface.tcl
