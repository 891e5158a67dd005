# ----------------------------------------------------------------------------
# capbuf.sdc  Layout constraints of the capture buffer top
# ----------------------------------------------------------------------------

source $::env(CONSTRAINTS_DIR)/capbuf_gbe.sdc

# Layout runs in gigabit mode with the test pins free, so that the scan
# enable tree, the shift paths and the capture paths are timed and repaired
# as well.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_clk]

# ============================================================================
# Shift clock
# ============================================================================

# In shift mode every root test mux passes scan_clk, so paths between the
# APB, reference and core trees and the outputs are timed against one
# clock. Layout times scan_clk beside the functional clocks, so that hold
# is repaired on those paths too.
set scan_period 50.000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# The core root carries core_clk as a generated clock, which stops scan_clk
# there, so scan_clk gets a second generated clock on the root. Two on one
# pin stop the tree builder, so it is created once the tree is built.
set shift_clocks scan_clk
set shift_reference scan_clk
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name scan_core -add -source [get_ports scan_clk] -master_clock scan_clk \
        -combinational $core_root
    set_clock_uncertainty -setup 1.500 [get_clocks scan_core]
    set_clock_uncertainty -hold  0.050 [get_clocks scan_core]
    set shift_clocks {scan_clk scan_core}
    set shift_reference scan_core

    # scan_clk also reaches the core mux's functional input through the
    # reference muxes and their gates, a path that test_mode closes in shift.
    # With the delay cells at the reference muxes it would be the latest way
    # to the core root, so it is cut at the gates.
    set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] \
        [get_pins {u_clock_mux.u_fast_gate/A u_clock_mux.u_slow_gate/A}]
}

# scan_clk never runs with the functional clocks
set_clock_groups -physically_exclusive -group $shift_clocks \
    -group {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ref_fast ref_slow pclk core_clk m_axis_aclk}

# Hold of the outputs against the shift clock, whose registers lie mostly
# on the core tree. Their setup in shift is far from binding, and a maximum
# here would add to the functional bound on the scan outputs.
set outside [at_mean_arrival $shift_reference]
set shift_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out*}]
set_output_delay {*}$outside -min 0.0                          -add_delay $shift_outputs

# Hold of the inputs against the shift clock. In shift the APB tree runs
# behind the mean arrival at the fast corner, and sign-off found its input
# registers 0.03 ns short of hold there.
# In capture the clock select's first synchronizer stages load it as well.
set shift_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* m_axis_tready scan_in*
                             core_clk_sel}]
set_input_delay {*}$outside -min 0.0 -add_delay $shift_inputs

# ============================================================================
# Bank outputs
# ============================================================================

# The layout's extraction reads every bank output net, but the routed repair
# alone does not keep their loads: without this limit a bank output read
# 68.99 fF at sign-off against the pin's 64 fF (A_DOUT[28] of bank 6, whose
# first load lay 290 um of wire away), and the layout's extraction agreed
# with sign-off's on it within 2%. Layout holds these pins to 30 fF, so that
# the first load of each stays beside its pin.
set_max_capacitance 0.030 [get_pins -hierarchical */A_DOUT*]

# ============================================================================
# Time bus
# ============================================================================

# The timing view of a partition gives its time_gray pins a setup arc that
# counts from the clock pin, while the bus is timed without clock latency.
# On run T10 the flat path reached a synchronizer 0.06 ns over its 3.5 ns,
# with the top passing, so layout holds the top's part to 3.2 ns.
set_max_delay 3.2 -ignore_clock_latency -from [get_cells u_time.time_gray*] -to [get_pins u_port*/time_gray*]

# ============================================================================
# Core reset into the partitions
# ============================================================================

# In shift the core reset pin reaches every flop of a partition's core
# domain, and the partition takes up to 4.0 ns of the 8.0 ns bound, while
# its timing view in gigabit mode shows only the synchronizer. On trial T18
# the wire to u_port3 took 4.62 ns and the flat path missed by 0.103 ns, so
# layout holds the top's part to 3.5 ns.
set_max_delay 3.5 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_port*/core_rst_n]

# ============================================================================
# Layout slew
# ============================================================================

# The kit allows 2.5 ns of slew, and a small gate on 1 mm of band wire stays
# inside that at 1.5 ns of delay, which timing repair then prices too high
# to mend. Layout keeps every slew under 0.8 ns instead.
set_max_transition 0.800 [current_design]
