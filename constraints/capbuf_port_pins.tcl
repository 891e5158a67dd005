# -----------------------------------------------------------------------------
# capbuf_port_pins.tcl  Shift-mode arrival window of the clock pins
# -----------------------------------------------------------------------------

# In shift the top drives the scan_clk and core_clk pins of each partition
# from its one scan root through two trees. scan_clk may reach its pin up to
# scan_pin_late after core_clk, or core_clk up to core_pin_late after
# scan_clk, counted with the top's on-chip variation. The window is added to
# the hold uncertainty between the two trees alone, so hold between them is
# repaired and signed off across it. The top's routed layout is held to the
# same two figures by its clock check. Trial T18 of the top read core_clk
# 0.57 ns late at three partitions, so scan_clk may now be 0.70 ns late, and
# with the shorter scan_clk delay at the top that followed run S5, core_clk
# may be 1.10 ns late.
set scan_pin_late 0.70
set core_pin_late 1.10

set_clock_uncertainty -hold  [expr {0.050 + $scan_pin_late}] -from [get_clocks scan_core] -to [get_clocks scan_clk]
set_clock_uncertainty -hold  [expr {0.050 + $core_pin_late}] -from [get_clocks scan_clk]  -to [get_clocks scan_core]
set_clock_uncertainty -setup [expr {1.500 + $core_pin_late}] -from [get_clocks scan_core] -to [get_clocks scan_clk]
set_clock_uncertainty -setup [expr {1.500 + $scan_pin_late}] -from [get_clocks scan_clk]  -to [get_clocks scan_core]
