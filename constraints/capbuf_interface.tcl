# -----------------------------------------------------------------------------
# capbuf_interface.tcl  Top drivers, derates and port budgets
# -----------------------------------------------------------------------------

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Port budgets count from the mean clock arrival at the port registers,
# which this helper measures once the clock tree is built.
source /opt/signoff/sdc.tcl

# =============================================================================
# Receive interfaces
# =============================================================================

foreach {port clock} $rx_clocks {
    set outside [at_mean_arrival $clock]
    set gmii    [get_ports [list gmii${port}_rxd* gmii${port}_rx_dv gmii${port}_rx_er]]
    set_input_delay {*}$outside -max [expr {0.45 * $rx_period}] $gmii
    set_input_delay {*}$outside -min 0.0                         $gmii
}

# =============================================================================
# Readout
# =============================================================================

# The stream is timed against m_axis_aclk as it leaves its own pin.
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

set_output_delay -clock m_axis_aclk -max [expr {0.65 * $core_period}] $stream_outputs
set_output_delay -clock m_axis_aclk -min 0.0                          $stream_outputs
set_input_delay  -clock m_axis_aclk -max [expr {0.65 * $core_period}] [get_ports m_axis_tready]
set_input_delay  -clock m_axis_aclk -min 0.0                          [get_ports m_axis_tready]

# =============================================================================
# APB
# =============================================================================

set outside     [at_mean_arrival $apb_clock]
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

set_input_delay  {*}$outside -max [expr {0.40 * $apb_period}] $apb_inputs
set_input_delay  {*}$outside -min 0.0                         $apb_inputs
set_output_delay {*}$outside -max [expr {0.40 * $apb_period}] $apb_outputs
set_output_delay {*}$outside -min 0.0                         $apb_outputs

# =============================================================================
# Memory self-test
# =============================================================================

# The bank selects below are the self-test's only exception at this level.
# In shift and capture their registers load with the chains and the
# switching rule does not hold, and the pins have no timing arc to be timed
# against, so none is set there. The partitions' own pins are timed by their
# views.
if {$mode in {gbe fe}} {
    set banks   [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
    set selects [get_pins -of_objects $banks -filter "name =~ *_BIST_EN"]
    set select_registers [get_fanin -to $selects -flat -only_cells -startpoints_only]

    # Each bank's A_BIST_EN is a static select with no timing arc. Its
    # register changes it only after both access sets have been idle for two
    # core cycles, which the testbench asserts on every macro, so the path is
    # bounded to one core period.
    set_max_delay $core_period -ignore_clock_latency -from $select_registers -to $selects
    # For the same reason the select has no hold requirement.
    set_false_path -hold -from $select_registers -to $selects
}

# =============================================================================
# Time bus
# =============================================================================

# In the test modes the Gray register and the partitions' first synchronizer
# stages all run on scan_clk, and capture loads the bus like any other
# register, so the bus is timed there as an ordinary path.
if {$mode ni {shift capture}} {
    # Each partition samples time_gray in its receive synchronizers, and the
    # bits must arrive there within 4 ns of each other. The path from the
    # Gray register to the synchronizer is held to 3.5 ns, of which the
    # partition's timing view takes up to 1.5 ns, and 0.5 ns remains for
    # skew between the Gray registers.
    set_max_delay 3.5 -ignore_clock_latency -from [get_cells u_time.time_gray*] -to [get_pins u_port*/time_gray*]
    # The receive side samples the bus asynchronously, so it has no hold
    # check. The exception names the receive clocks alone, so that a layout
    # that adds the scan clock still repairs the bus's hold in the test modes.
    set_false_path -hold -from [get_cells u_time.time_gray*] -to [get_clocks [dict values $rx_clocks]]
}

# =============================================================================
# Resets and clock select
# =============================================================================

if {$mode eq "capture"} {
    # The pattern set holds every reset pin inactive through load, capture
    # and unload. The synchronizers are bypassed in test mode, so a reset
    # pulse would clear the state just loaded.
    set_case_analysis 1 [get_ports {core_rst_n apb_presetn gmii*_rx_rst_n}]

    # The tester holds the clock select like any other input, and its first
    # synchronizer stages capture it on the reference trees.
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max [expr {0.40 * $scan_period}] [get_ports core_clk_sel]
    set_input_delay {*}$outside -min 0.0                          [get_ports core_clk_sel]
} else {
    set asynchronous [get_ports {core_rst_n apb_presetn gmii*_rx_rst_n core_clk_sel}]

    # Resets assert asynchronously and the clock select changes at any time.
    # Each reaches only synchronizers in operation (every flop of its domain
    # in shift). The partition's timing view takes up to 4.0 ns of the bound
    # and the wire across the die about 3 ns.
    set_max_delay 8.0 -ignore_clock_latency -from $asynchronous
    # Release and select are synchronized, so there is no hold requirement.
    set_false_path -hold -from [get_ports {core_rst_n apb_presetn gmii*_rx_rst_n}]
    if {$mode eq "shift"} {
        set_false_path -hold -from [get_ports core_clk_sel]
    } else {
        # The select's exception names the reference clocks alone, so that a
        # layout that adds the scan clock still repairs its hold in capture.
        set_false_path -hold -from [get_ports core_clk_sel] -to [get_clocks {ref_fast ref_slow}]
    }
}

# =============================================================================
# Test pins
# =============================================================================

if {$mode in {shift capture}} {
    # The tester drives and strobes the chains' pins against scan_clk in
    # load, capture and unload alike.
    set outside [at_mean_arrival scan_clk]
    set_input_delay  {*}$outside -max [expr {0.40 * $scan_period}] [get_ports scan_in*]
    set_input_delay  {*}$outside -min 0.0                          [get_ports scan_in*]
    set_output_delay {*}$outside -max [expr {0.40 * $scan_period}] [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0                          [get_ports scan_out*]
} else {
    # In operation the tester reads nothing from the chains, so the scan
    # pins are bounded instead of timed.
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_in*]
    # The scan input is ignored while scan_en is low, so it needs no hold.
    # The exception names the clocks defined so far, so that a layout that
    # adds the shift clocks later still repairs hold against them.
    set_false_path -hold -from [get_ports scan_in*] -to [all_clocks]
    # The last flop of each chain drives its scan output in every mode.
    set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
}
