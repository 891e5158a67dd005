# -----------------------------------------------------------------------------
# capbuf_port_interface.tcl  Port partition drivers, derates and port budgets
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
# Receive interface
# =============================================================================

set outside [at_mean_arrival $rx_clock]
set gmii    [get_ports {gmii_rxd* gmii_rx_dv gmii_rx_er}]

set_input_delay {*}$outside -max [expr {0.45 * $rx_period}] $gmii
set_input_delay {*}$outside -min 0.0                         $gmii

# =============================================================================
# Core-side interface
# =============================================================================

set outside [at_mean_arrival $core_clock]

# Every output leaves a register near the north edge. The top spends up to
# 1.8 mm of wire and the merge's four-way compare before its grant register,
# so the partition keeps 30% of the period for clock to output.
set core_outputs [get_ports {head_valid head_done head_discard head_desc* head_hits*
                             rec_valid rec_data* rec_last cfg_done cfg_rdata* cfg_error live
                             enabled}]

set_output_delay {*}$outside -max [expr {0.70 * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0.0                          $core_outputs

# The top registers these. The longest source is the register block at the
# east end driving port 0 across about 3.4 mm, roughly 3 ns with the 0.8 ns
# skew between levels, so the top takes half the period. The other half
# reaches the rule registers beside the matcher, about 1.1 mm south.
set core_inputs [get_ports {rec_grant rec_pop cfg_valid cfg_write cfg_addr* cfg_wdata* port_index*}]

set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $core_inputs
set_input_delay {*}$outside -min 0.0                          $core_inputs

# =============================================================================
# Memory self-test
# =============================================================================

# The command register sits beside the buffers at the south end, about 1 mm
# from the north pins, and the comparison beside the read data register, so
# the partition takes half the period on every self-test pin. The top's
# sequencer sits in its bank channel and reads the results into its status
# registers.
set test_inputs  [get_ports {mbist_run mbist_access mbist_write mbist_masked mbist_address* mbist_pattern*}]
set test_outputs [get_ports mbist_fail*]

set_input_delay  {*}$outside -max [expr {0.50 * $core_period}] $test_inputs
set_input_delay  {*}$outside -min 0.0                          $test_inputs
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $test_outputs
set_output_delay {*}$outside -min 0.0                          $test_outputs

# The selects below are the self-test's only exception. In shift and capture
# their registers load with the chains and the switching rule does not hold,
# and the pins have no timing arc to be timed against, so none is set there.
if {$mode in {gbe fe}} {
    set buffers [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
    set selects [get_pins -of_objects $buffers -filter "name =~ *_BIST_EN"]
    set select_registers [get_fanin -to $selects -flat -only_cells -startpoints_only]

    # Each *_BIST_EN is a static select with no timing arc. Its register
    # changes it only after both access sets of the port have been idle for
    # two cycles of each clock, which the testbench asserts on every macro,
    # so the path is bounded to one core period.
    set_max_delay $core_period -ignore_clock_latency -from $select_registers -to $selects
    # For the same reason the select has no hold requirement.
    set_false_path -hold -from $select_registers -to $selects
}

# =============================================================================
# Time bus
# =============================================================================

# In the test modes the top's Gray register and the first synchronizer
# stage both run on scan_clk, and capture loads the bus like any other
# register, so the bus is timed as a core-side input. Its hold across the
# 0.70 ns pin window cannot be bought inside the 1.5 ns bound below at both
# corners (with no minimum, run P8's repair used the bound up at the slow
# corner and still missed hold at the fast one), and delay added here
# lengthens the flat bus in operation (run P9 with a 0.5 ns minimum took the
# flat bus 0.31 ns over its 3.5 ns). The top delivers the bus at least
# time_bus_min after the core clock's mean arrival instead, and its sign-off
# checks that against this view's hold arcs at the time_gray pins, with the
# pins' real arrivals.
set time_bus_min 1.000

if {$mode in {shift capture}} {
    set outside [at_mean_arrival $core_clock]
    set_input_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports time_gray*]
    set_input_delay {*}$outside -min $time_bus_min                [get_ports time_gray*]
} else {
    # time_gray is sampled by the receive synchronizers with no clock
    # relation, and its bits must reach them within 4 ns of each other. The
    # top bounds the whole path from its Gray register at 3.5 ns, of which
    # 1.5 ns is spent here, and 0.5 ns remains for skew between the Gray
    # registers.
    set_max_delay 1.5 -ignore_clock_latency -from [get_ports time_gray*]
    # Synchronizers absorb any hold violation on the asynchronous time bus.
    # The exception names the receive clock alone, so that a layout that
    # adds the scan clocks still repairs the bus's hold in the test modes.
    set_false_path -hold -from [get_ports time_gray*] -to [get_clocks $rx_clock]
}

# =============================================================================
# Resets
# =============================================================================

# The reset pins are held inactive in capture
if {$mode ne "capture"} {
    # Raw resets assert asynchronously and reach only the reset
    # synchronizers in operation (every flop in shift), so their paths are
    # bounded, not clocked.
    set_max_delay 4.0 -ignore_clock_latency -from [get_ports {gmii_rx_rst_n core_rst_n}]
    # Release is synchronized, so the raw reset has no hold requirement.
    set_false_path -hold -from [get_ports {gmii_rx_rst_n core_rst_n}]
}

# =============================================================================
# Test pins
# =============================================================================

if {$mode in {shift capture}} {
    # The tester drives and strobes the chains' pins against scan_clk in
    # load, capture and unload alike. Chains 0 and 1 run on the receive tree
    # and 2 and 3 on the core tree.
    foreach {clock chains} [list $rx_clock {0 1} $core_clock {2 3}] {
        set outside [at_mean_arrival $clock]
        foreach chain $chains {
            set_input_delay  {*}$outside -max [expr {0.40 * $scan_period}] [get_ports scan_in\[$chain\]]
            set_input_delay  {*}$outside -min 0.0                          [get_ports scan_in\[$chain\]]
            set_output_delay {*}$outside -max [expr {0.40 * $scan_period}] [get_ports scan_out\[$chain\]]
            set_output_delay {*}$outside -min 0.0                          [get_ports scan_out\[$chain\]]
        }
    }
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
