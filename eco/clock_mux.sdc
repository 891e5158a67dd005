# ----------------------------------------------------------------------------
# clock_mux.sdc  Synthesis constraints of the clock mux alone
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name ref_fast -period 8.695  [get_ports ref_fast_clk]
create_clock -name ref_slow -period 40.000 [get_ports ref_slow_clk]
create_clock -name scan_clk -period 50.000 [get_ports scan_clk]
set_clock_groups -asynchronous -group ref_fast -group ref_slow -group scan_clk

# ============================================================================
# Pins
# ============================================================================

# The select and the reset are asynchronous to both references
set_false_path -from [get_ports {core_clk_sel core_rst_n test_mode}]
