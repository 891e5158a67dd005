# -----------------------------------------------------------------------------
# capbuf_port.toml  Sign-off configuration of the port partition
# -----------------------------------------------------------------------------

include = "signoff/capbuf_port.limits.toml"
design  = "designs/capbuf_port.json"

# The power and IR workload: the functional workload, or the memory
# self-test with -D workload=mbist
[vars]
workload = "workload"

[files]
synth = "build/capbuf_port/synth/capbuf_port.v"
def   = "build/capbuf_port/final/capbuf_port.def"
gds   = "build/capbuf_port/final/capbuf_port.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "gbe"
sdc  = ["constraints/capbuf_port_gbe.sdc"]

[[mode]]
name = "fe"
sdc  = ["constraints/capbuf_port_fe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/capbuf_port_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capbuf_port_capture.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/capbuf_memory_test_pkg.sv", "tb/capbuf_sram_2p_model.sv"]

# Capture banks of the top, which the testbench runs around the partition
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/capbuf_memory_test_pkg.sv", "tb/capbuf_sram_1p_model.sv"]

# =============================================================================
# Port budgets
# =============================================================================

[[timing.port]]
name      = ["gmii_rxd", "gmii_rx_dv", "gmii_rx_er"]
input_pct = [0, 45]

[[timing.port]]
name       = ["head_valid", "head_done", "head_discard", "head_desc", "head_hits",
              "rec_valid", "rec_data", "rec_last", "cfg_done", "cfg_rdata", "cfg_error", "live",
              "enabled"]
output_pct = [0, 70]

[[timing.port]]
name      = ["rec_grant", "rec_pop", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "port_index"]
input_pct = [0, 50]

# The self-test's command register sits beside the buffers at the south
# end, about 1 mm from its pins, so its pins take half the period each side
[[timing.port]]
name      = ["mbist_run", "mbist_access", "mbist_write", "mbist_masked", "mbist_address", "mbist_pattern"]
input_pct = [0, 50]

[[timing.port]]
name       = ["mbist_fail", "mbist_fail_address", "mbist_fail_buffer"]
output_pct = [0, 50]

# In the test modes the time bus is timed as a core-side input, and the
# top delivers it at least 1.0 ns (2%) after the core clock
[[timing.port]]
name      = ["time_gray"]
modes     = ["shift", "capture"]
input_pct = [2, 50]

[[timing.port]]
name      = ["scan_in"]
modes     = ["shift", "capture"]
input_pct = [0, 40]

[[timing.port]]
name       = ["scan_out"]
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
from   = ["u_queue.alloc_code", "u_queue.complete_code", "u_head.read_code", "u_stream.free_gray"]
reason = "Gray-coded queue and buffer pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_events.toggles", "u_state.flush_toggle", "u_frame.flush_ack", "u_frame.active",
          "u_setting.request", "u_setting.acknowledge"]
reason = "event toggles, the flush and settings handshakes and the receive activity level"

[[crossing]]
scheme = "synchroniser"
from   = ["time_gray"]
to     = ["u_stamp.u_sync.meta"]
reason = "Gray-coded time count from the top, one bit changes per core cycle"

[[crossing]]
scheme = "qualified"
from   = ["u_queue.g_entry[*].stored"]
reason = "queue entries are read only behind the synchronized allocate and complete pointers"

[[crossing]]
scheme = "qualified"
from   = ["u_setting.core_hold"]
to     = ["u_setting.rx_setting"]
reason = "port settings are held until the synchronized request copies them"

[[crossing]]
scheme = "static"
from   = ["u_regs.g_rule[*].enable", "u_regs.g_rule[*].offset", "u_regs.g_rule[*].value",
          "u_regs.g_rule[*].mask", "u_regs.g_rule[*].action", "u_regs.g_rule[*].slice"]
reason = "rule writes are rejected while the port is enabled or its receive side is active"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "gmii_rx_rst_n"]
modes  = ["gbe", "fe"]
reason = "raw pin resets, released through two-stage reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_rx_reset.sync", "u_state.crossing_rst_n"]
modes  = ["gbe", "fe"]
reason = "each half of the crossings is held in reset by the other domain through a synchronizer"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "constant_output"
names  = ["head_desc[63]"]
reason = "the five-bit rule field of the descriptor needs only four bits for the rules built"

# =============================================================================
# Scan
# =============================================================================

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
