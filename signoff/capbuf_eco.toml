# -----------------------------------------------------------------------------
# capbuf_eco.toml  Sign-off configuration of the top after the mux ECO
# -----------------------------------------------------------------------------

include  = "signoff/capbuf_eco.limits.toml"
design   = "build/capbuf_eco/src/design.json"
patience = 4

# The patched RTL and bench are the copy that make writes from eco/, synth
# is the whole patched top synthesized again, and the layout is layout T16
# after the ECO script
[files]
synth = "build/capbuf_eco/synth/capbuf.v"
def   = "build/capbuf_eco/final/capbuf.def"
gds   = "build/capbuf_eco/final/capbuf.gds"

# =============================================================================
# ECO
# =============================================================================

[frozen]
start  = "build/capbuf/final/capbuf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_clock_mux.fast_meta$_DFF_NP0_", "u_clock_mux.slow_meta$_DFF_NP0_",
          "_17333__9947", "_17334__9950", "_17335_", "_17336_", "_17337_", "_17338_",
          "_17339_", "_17340_", "hold13376", "hold16309"]
reason = "the ECO removes the first enable stage of each reference (fast_meta, slow_meta), the gates, test-mode reset muxes and hold delay cells that fed them, and the two clock-tree inverters that clocked them; fill inside the mux fence is taken out and put back around the new cells"

# From the patch: ten new flops, twelve gates and two clock inverters of
# the synthesized mux, and at most four hold delay cells. Removed: the two
# old first stages with the ten cells that only they used. Rerouted: the
# ECO's own 41 nets, and the neighbours that the router moves (93 in the
# first ECO run).
[[goal]]
figure = "cells_added"
max    = 28

[[goal]]
figure = "cells_removed"
max    = 12

[[goal]]
figure = "nets_rerouted"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 0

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
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
from   = ["u_apb.request", "u_registers.acknowledge", "u_registers.irq_level"]
reason = "APB request and acknowledge toggles and the interrupt level"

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
reason = "raw pin resets, released through two-stage reset synchronizers"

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
workload = "test=workload,seed=1"
