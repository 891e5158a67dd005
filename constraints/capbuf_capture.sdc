# -----------------------------------------------------------------------------
# capbuf_capture.sdc  Capture buffer top, scan capture mode
# -----------------------------------------------------------------------------

set mode        capture
set constraints [file dirname [info script]]

# =============================================================================
# Clocks
# =============================================================================

set scan_period 50.000

# Every root test mux selects scan_clk, so the receive, reference, core and
# APB trees all carry this one clock and the functional clocks stay idle.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# The readout's clock pin forwards scan_clk from the core tree in capture.
create_generated_clock -name m_axis_aclk -source [get_ports scan_clk] -master_clock scan_clk \
    -combinational [get_ports m_axis_aclk]

set_clock_uncertainty -setup 1.500 [get_clocks {scan_clk m_axis_aclk}]
set_clock_uncertainty -hold  0.050 [get_clocks {scan_clk m_axis_aclk}]

# =============================================================================
# Mode
# =============================================================================

# Put scan_clk on every clock root and select the D input of every flop for
# the one capture edge. The clock gates follow their functional enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the receive clock pins low. Each partition takes scan_clk onto its
# receive tree through its own test mux, and its own capture-mode sign-off
# times what lies behind it.
set_case_analysis 0 [get_ports {gmii0_rx_clk gmii1_rx_clk gmii2_rx_clk gmii3_rx_clk}]

# The receive inputs still reach the partitions' input registers, whose
# receive trees carry scan_clk in capture.
set rx_clocks   {0 scan_clk 1 scan_clk 2 scan_clk 3 scan_clk}
set rx_period   $scan_period
set core_clock  scan_clk
set core_period $scan_period
set apb_clock   scan_clk
set apb_period  $scan_period

source $constraints/capbuf_interface.tcl
