# ----------------------------------------------------------------------------
# config.mk  Layout settings of the port partition
# ----------------------------------------------------------------------------

PROJECT_DIR  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR      = $(PROJECT_DIR)/flow
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM          = RM_IHPSG13_2P_512x32_c2_bm_bist

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = capbuf_port
export DESIGN_NICKNAME = capbuf_port
export WORK_HOME      ?= $(PROJECT_DIR)/build/capbuf_port/orfs
export NUM_CORES      ?= 8

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/capbuf_port/synth/capbuf_port.v
export SDC_FILE            ?= $(FLOW_DIR)/capbuf_port/capbuf_port.sdc
export CONSTRAINTS_DIR     ?= $(PROJECT_DIR)/constraints
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)

# ============================================================================
# Libraries and corners
# ============================================================================

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS             ?= slow fast

# Wire RC of the platform plus 5% on-chip variation, read at every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl

# ============================================================================
# Floorplan
# ============================================================================

# The outline is 52% utilization, counted as the synthesized cells (without
# the buffers that the floorplan removes) plus both SRAMs over the core area,
# at an aspect of two (height over width), with 12 rules:
#   cells 362,615 um2 + SRAM 2 x 685.49 x 219.77 = 301,300 um2 -> 663,915 um2
#   core  663,915 / 0.52 = 1,276,760 um2 = W x 2W -> W = 799.0, H = 1,598.0
#   W rounds to 1,664 sites of 0.48 um (798.72), H to 423 rows of 3.78 um
#   (1,598.94), which gives 52.0%. The side channels beside the 685.49 um
#   SRAMs are 56.6 um wide.
# The die adds 4.80 um each side and 3.78 um top and bottom for the pins.
export DIE_AREA  = 0 0 808.32 1606.50
export CORE_AREA = 4.80 3.78 803.52 1602.72

# Both SRAMs sit at the south end (macro_place.tcl). Rows stop 3.78 um short
# of each SRAM edge so that its pins stay reachable.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/capbuf_port/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/common/check_macros.tcl
export MACRO_PLACE_HALO    = 3.84 3.78
export MACRO_ROWS_HALO_X   = 3.84
export MACRO_ROWS_HALO_Y   = 3.78
export TAPCELL_TCL         = $(FLOW_DIR)/common/tapcell.tcl

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1

# MAC pins go to the south edge and all others to the north edge, on Metal4.
# Pin placement reads the sides again, so that the self-test pins follow
# their registers' global placement.
export IO_CONSTRAINTS       = $(FLOW_DIR)/capbuf_port/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/capbuf_port/pins.tcl
export IO_PLACER_V          = Metal4
export IO_PLACER_H          = Metal3

# Tracks on the cell grid, also for the pins
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl

export PDN_TCL      = $(FLOW_DIR)/capbuf_port/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/common/check_supply.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ============================================================================
# Placement
# ============================================================================

# Timing-driven placement keeps the time bus's Gray-to-binary chain, which
# synthesis builds as 31 XORs in a row, together. Without it the chain spread
# over 300 um and missed rx_clk by 7.7 ns.
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/common/check_place.tcl

# Scan chains 0 and 1 on the receive tree (behind its test mux), 2 and 3 on
# the core tree
export SCAN_CHAINS = {0 u_gmii.u_root.u_cell} {1 u_gmii.u_root.u_cell} {2 core_clk} {3 core_clk}

# ============================================================================
# Clock tree
# ============================================================================

# Liberty's fanout limit of 8 binds the tree too. The receive tree starts at
# its test mux and the core tree at the core_clk pin, and both stay near
# 2 ns, so that the top can reach the partition's registers within 5.1 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW     = 0.30
export PRE_CTS_TCL      = $(PROJECT_DIR)/tools/hooks/cts_options.tcl

# The port budgets follow the mean clock arrival, so timing is repaired only
# after the SDC has been read again behind the tree. The flow drops SDC_FILE
# before that step, so the hook takes its path from LEVEL_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/common/cts_repair.tcl
export LEVEL_SDC             := $(SDC_FILE)

# The last repair works on the global routes. On run P6 sign-off read hold
# up to 0.09 ns below that estimate at single endpoints, so hold keeps
# 0.10 ns. Setup reads 0.67 ns there, far above its margin, and a margin of
# 0.40 ns only moved the layout in a trial build, with 239 more cells and
# 0.17 ns less setup at sign-off's corners.
export HOLD_SLACK_MARGIN  = 0.10
export SETUP_SLACK_MARGIN = 0.05

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/route_layers.tcl

# Decap cells break rule M1.b of the kit's deck, so rows are filled with
# plain fill cells alone
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export SKIP_REPORT_METRICS = 1
