# -----------------------------------------------------------------------------
# capbuf_crossings.tcl  Top clock crossings in operation
# -----------------------------------------------------------------------------

# =============================================================================
# APB and core
# =============================================================================

# The request toggle crosses through three flops and the acknowledge through
# two, and the held address, data and read data are sampled only after them.
# The shorter period bounds both directions.
set apb_bound [expr {min($apb_period, $core_period)}]

# APB request toggle and held address and write data into core_clk.
set_max_delay $apb_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Hold is meaningless on an asynchronous crossing into a synchronizer.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# Core acknowledge toggle and held read data into pclk.
set_max_delay $apb_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# Hold is meaningless on an asynchronous crossing into a synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# =============================================================================
# Clock mux enables
# =============================================================================

# Each reference's enable is synchronized into the other's falling edge,
# bounded by the shorter reference period.
set mux_bound [expr {min($fast_period, $slow_period)}]

# The ref_fast enable into the ref_slow synchronizer.
set_max_delay $mux_bound -ignore_clock_latency -from [get_clocks ref_fast] -to [get_clocks ref_slow]
# Hold is meaningless on an asynchronous crossing into a synchronizer.
set_false_path -hold -from [get_clocks ref_fast] -to [get_clocks ref_slow]

# The ref_slow enable into the ref_fast synchronizer.
set_max_delay $mux_bound -ignore_clock_latency -from [get_clocks ref_slow] -to [get_clocks ref_fast]
# Hold is meaningless on an asynchronous crossing into a synchronizer.
set_false_path -hold -from [get_clocks ref_slow] -to [get_clocks ref_fast]
