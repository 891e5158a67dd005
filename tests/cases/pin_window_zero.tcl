# -----------------------------------------------------------------------------
# pin_window_zero.tcl  Partition pins assumed to arrive together
# -----------------------------------------------------------------------------

# The window of a partition signed off with scan_clk and core_clk driven
# alike, which the clock check must reject on any routed top
set scan_pin_late 0.00
set core_pin_late 0.00
