# -----------------------------------------------------------------------------
# capbuf_shift.sdc  Capture buffer top, scan shift mode
# -----------------------------------------------------------------------------

set mode        shift
set constraints [file dirname [info script]]

# =============================================================================
# Clocks
# =============================================================================

set scan_period 50.000

# Every root test mux selects scan_clk, so the receive, reference, core and
# APB trees all carry this one clock and the functional clocks stay idle.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# The readout's clock pin forwards scan_clk from the core tree in shift.
create_generated_clock -name m_axis_aclk -source [get_ports scan_clk] -master_clock scan_clk \
    -combinational [get_ports m_axis_aclk]

set_clock_uncertainty -setup 1.500 [get_clocks {scan_clk m_axis_aclk}]
set_clock_uncertainty -hold  0.050 [get_clocks {scan_clk m_axis_aclk}]

# =============================================================================
# Mode
# =============================================================================

# Put scan_clk on every clock root and select the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the receive clock pins low. Each partition takes scan_clk onto its
# receive tree through its own test mux, and its own shift-mode sign-off
# times what lies behind it.
set_case_analysis 0 [get_ports {gmii0_rx_clk gmii1_rx_clk gmii2_rx_clk gmii3_rx_clk}]

# The receive inputs still reach the partitions' input registers, whose
# receive trees carry scan_clk in shift.
set rx_clocks   {0 scan_clk 1 scan_clk 2 scan_clk 3 scan_clk}
set rx_period   $scan_period
set core_clock  scan_clk
set core_period $scan_period
set apb_clock   scan_clk
set apb_period  $scan_period

source $constraints/capbuf_interface.tcl

# =============================================================================
# Shift-mode exceptions
# =============================================================================

# scan_en is 1 above, so every scan flop loads its scan input and its D pin
# is not selected (the kit's scan flop is SCE ? SCD : D). The held APB access
# reaches only D pins of the register block, from the APB tree, which runs
# up to 0.5 ns ahead of the core tree at the fast corner in this mode. The
# kit's D-pin hold arc has no scan-enable condition, so hold into these D
# pins alone is left out here. The scan paths from the same flops, into SCD
# pins, keep their checks. The scan shift simulation moves a pattern through
# every chain, so these D pins toggle while it runs, and a register that
# loaded D in shift would corrupt its chain there.
set_false_path -hold -from [get_cells {u_apb.request_address* u_apb.request_wdata* u_apb.request_write*}] \
    -to [get_pins {u_registers.*/D}]
