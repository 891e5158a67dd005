# -----------------------------------------------------------------------------
# capbuf_gbe.sdc  Capture buffer top, gigabit mode
# -----------------------------------------------------------------------------

set mode        gbe
set constraints [file dirname [info script]]

# =============================================================================
# Clocks
# =============================================================================

set rx_period   8.000
set fast_period 8.695
set slow_period 40.000
set apb_period  20.000
set core_period $fast_period

create_clock -name rx_clk0  -period $rx_period   [get_ports gmii0_rx_clk]
create_clock -name rx_clk1  -period $rx_period   [get_ports gmii1_rx_clk]
create_clock -name rx_clk2  -period $rx_period   [get_ports gmii2_rx_clk]
create_clock -name rx_clk3  -period $rx_period   [get_ports gmii3_rx_clk]
create_clock -name ref_fast -period $fast_period [get_ports ref_fast_clk]
create_clock -name ref_slow -period $slow_period [get_ports ref_slow_clk]
create_clock -name pclk     -period $apb_period  [get_ports apb_pclk]

# The clock mux passes ref_fast in this mode, so the core root carries
# ref_fast under its own name. Only the combinational path sets its latency.
set core_root [get_pins u_clock_mux.u_core_test_mux.u_cell/X]
create_generated_clock -name core_clk -source [get_ports ref_fast_clk] -master_clock ref_fast \
    -combinational $core_root

# The readout's clock is core_clk forwarded to its own pin on the east edge.
create_generated_clock -name m_axis_aclk -source $core_root -master_clock core_clk \
    -combinational [get_ports m_axis_aclk]

set_clock_uncertainty -setup 0.240 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 0.261 [get_clocks {ref_fast core_clk m_axis_aclk}]
set_clock_uncertainty -setup 1.200 [get_clocks ref_slow]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold  0.050 [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# Hold every root test mux on its functional clock and the clock gates on
# their functional enables, as the pins are in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The chip holds scan_clk low in operation. The test muxes shut it out with
# test_mode, but the partitions' views relate their scan arcs to their own
# scan_clk pins, which would read as register clocks without a clock.
set_case_analysis 0 [get_ports scan_clk]

# Open the clock mux gate of ref_fast and close that of ref_slow, as the
# enables stand once core_clk_sel = 0 has settled.
set_case_analysis 1 [get_pins u_clock_mux.u_fast_gate/B]
set_case_analysis 0 [get_pins u_clock_mux.u_slow_gate/B]

set rx_clocks   {0 rx_clk0 1 rx_clk1 2 rx_clk2 3 rx_clk3}
set core_clock  core_clk
set apb_clock   pclk

source $constraints/capbuf_interface.tcl
source $constraints/capbuf_crossings.tcl
