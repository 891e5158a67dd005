# -----------------------------------------------------------------------------
# capbuf_port_fe.sdc  Port partition, fast-Ethernet mode
# -----------------------------------------------------------------------------

set mode        fe
set constraints [file dirname [info script]]

# =============================================================================
# Clocks
# =============================================================================

set rx_period   40.000
set core_period 40.000

create_clock -name rx_clk   -period $rx_period   [get_ports gmii_rx_clk]
create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 1.200 [get_clocks rx_clk]
set_clock_uncertainty -setup 1.200 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {rx_clk core_clk}]

# =============================================================================
# Mode
# =============================================================================

# Hold the receive test mux on gmii_rx_clk and the clock gates on their
# functional enables, as the pins are in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set rx_clock    rx_clk
set core_clock  core_clk

source $constraints/capbuf_port_interface.tcl
source $constraints/capbuf_port_crossings.tcl
