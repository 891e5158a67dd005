# -----------------------------------------------------------------------------
# capbuf_port_crossings.tcl  Receive and core clock crossings
# -----------------------------------------------------------------------------

# Both directions are bounded by the shorter period, which keeps a Gray
# pointer from skipping a step and lets queue entries settle before the
# synchronized pointer selects them.
set crossing_bound [expr {min($rx_period, $core_period)}]

# =============================================================================
# Receive to core
# =============================================================================

# Queue pointers, event toggles, the flush acknowledge and the receive
# activity cross into core_clk through two-flop synchronizers, and queue
# entries are read only behind the synchronized pointers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Hold is meaningless on an asynchronous crossing into a synchronizer.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# =============================================================================
# Core to receive
# =============================================================================

# The queue read pointer, the buffer free pointer, the flush request and the
# settings handshake cross into rx_clk through synchronizers, and the rule
# registers are read only while they hold still.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Hold is meaningless on an asynchronous crossing into a synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
