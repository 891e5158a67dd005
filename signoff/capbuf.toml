# -----------------------------------------------------------------------------
# capbuf.toml  Sign-off configuration of the capture buffer top
# -----------------------------------------------------------------------------

include  = "signoff/capbuf.limits.toml"
design   = "design.json"
patience = 4

# The power and IR workload: the functional workload, or the memory
# self-test with -D workload=mbist
[vars]
workload = "workload"

[files]
synth = "build/capbuf/synth/capbuf.v"
def   = "build/capbuf/final/capbuf.def"
gds   = "build/capbuf/final/capbuf.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "gbe"
sdc  = ["constraints/capbuf_gbe.sdc"]

[[mode]]
name = "fe"
sdc  = ["constraints/capbuf_fe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/capbuf_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capbuf_capture.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/capbuf_memory_test_pkg.sv", "tb/capbuf_sram_1p_model.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/capbuf_memory_test_pkg.sv", "tb/capbuf_sram_2p_model.sv"]

[[macro]]
name = "capbuf_port"
lef  = "build/capbuf_port/abstract/capbuf_port.lef"
gds  = "build/capbuf_port/final/capbuf_port.gds"

[macro.lib]
slow    = "build/capbuf_port/abstract/capbuf_port_slow.lib"
typical = "build/capbuf_port/abstract/capbuf_port_typ.lib"
fast    = "build/capbuf_port/abstract/capbuf_port_fast.lib"

# =============================================================================
# Clocks
# =============================================================================

# The forwarded readout clock follows core_clk
[[timing.clock]]
name           = "m_axis_aclk"
modes          = ["gbe"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = "m_axis_aclk"
modes          = ["fe"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# =============================================================================
# Port budgets
# =============================================================================

[[timing.port]]
name       = ["irq"]
modes      = ["gbe", "fe"]
output_pct = [0, 40]

[[timing.port]]
name       = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast"]
modes      = ["shift", "capture"]
output_pct = [0, 65]

[[timing.port]]
name      = ["m_axis_tready"]
modes     = ["shift", "capture"]
input_pct = [0, 65]

[[timing.port]]
name      = ["apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata", "scan_in"]
modes     = ["shift", "capture"]
input_pct = [0, 40]

# The tester holds the clock select like any other input in capture
[[timing.port]]
name      = ["core_clk_sel"]
modes     = ["capture"]
input_pct = [0, 40]

# The receive inputs reach the partitions' input registers, which run on
# scan_clk in the test modes
[[timing.port]]
name      = ["gmii*_rxd", "gmii*_rx_dv", "gmii*_rx_er"]
modes     = ["shift", "capture"]
input_pct = [0, 45]

[[timing.port]]
name       = ["apb_prdata", "apb_pready", "apb_pslverr", "irq", "scan_out"]
modes      = ["shift", "capture"]
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["core_clk_sel"]
reason = "clock select pin into the select synchronizer of each reference"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_mux.fast_token", "u_clock_mux.slow_token"]
reason = "ownership token of each reference into the token synchronizer of the other"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request"]
stages = 3
reason = "APB request toggle, one stage more than the core's link signal, so that a link reset is seen before the toggle's clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.acknowledge", "u_registers.irq_level"]
reason = "APB acknowledge toggle and the interrupt level"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_address", "u_apb.request_wdata", "u_apb.request_write"]
reason = "the access is held in the APB clock until the synchronized request takes it"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.response_rdata", "u_registers.response_error"]
reason = "the response is held in the core clock until the synchronized acknowledge takes it"

[[crossing]]
scheme = "other"
from   = ["u_time.time_gray"]
to     = ["u_port*.time_gray"]
reason = "Gray-coded time count, synchronized inside each partition"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "gmii*_rx_rst_n"]
to     = ["u_port*.core_rst_n", "u_port*.gmii_rx_rst_n"]
modes  = ["gbe", "fe"]
reason = "raw resets, synchronized inside each partition"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
modes  = ["gbe", "fe"]
reason = "scan chain inputs, ignored while scan_en is low"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["gbe", "fe"]
reason = "raw pin resets, released through two-stage reset synchronizers, and both pins as data into the core's link synchronizer"

# =============================================================================
# Structure and scan
# =============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "byte address bits are ignored, and the bridge tracks the access phase from apb_psel"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# =============================================================================
# Power
# =============================================================================

[power]
workload = "test=$workload,seed=1"

# =============================================================================
# Faults
# =============================================================================

# One idle cycle after every record must fail the throughput measurement
[[fault]]
patch = "tests/faults/merge_bubble.patch"
fails = "bench:run/test=workload,seed=1"
