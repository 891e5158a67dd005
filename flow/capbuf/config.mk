# ----------------------------------------------------------------------------
# config.mk  Layout settings of the capture buffer top
# ----------------------------------------------------------------------------

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR     = $(PROJECT_DIR)/flow
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK         = RM_IHPSG13_1P_512x64_c2_bm_bist

# Partition views: its own abstract once written, else the interim views
PORT_VIEWS  ?= $(PROJECT_DIR)/build/capbuf/abstract

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = capbuf
export DESIGN_NICKNAME = capbuf
export WORK_HOME      ?= $(PROJECT_DIR)/build/capbuf/orfs
export NUM_CORES      ?= 8

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/capbuf/synth/capbuf.v
export SDC_FILE            ?= $(FLOW_DIR)/capbuf/capbuf.sdc
export CONSTRAINTS_DIR     ?= $(PROJECT_DIR)/constraints
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)

# ============================================================================
# Libraries and corners
# ============================================================================

# The partition's GDS is merged once it has been routed
PORT_GDS    ?= $(PROJECT_DIR)/build/capbuf_port/final/capbuf_port.gds

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(BANK).lef $(PORT_VIEWS)/capbuf_port.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(BANK).gds $(wildcard $(PORT_GDS))
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib \
                              $(PORT_VIEWS)/capbuf_port_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib \
                              $(PORT_VIEWS)/capbuf_port_fast.lib
export CORNERS             ?= slow fast

# Wire RC of the platform plus 5% on-chip variation, read at every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl

# ============================================================================
# Floorplan
# ============================================================================

# The outline follows the partition view and the banks (784.48 x 191.34 um),
# on sites of 0.48 um and rows of 3.78 um, with a margin of 30.24 um (8 rows,
# 63 sites) on every side for the power ring and pins:
#   width   4 partitions and 3 plain channels. Each channel is the least
#           over 36 um that puts the partition pitch on a 3.36 um grid, which
#           holds both the sites and the Metal4 tracks (0.42 um) of their pins.
#           The bank rows (4 banks and 3 gaps of BANK_GAP) must fit. The
#           outer banks stand at the core's edges, and the middle gap
#           takes the rest (130 um), since most nets between the band and
#           the bank channel cross bank row 1 at the centre.
#   height  the receive strip of 5 rows (18.90 um), the partition rows, the
#           logic band of 40 rows (151.20 um), bank row 1 with the bank
#           channel (120.96 um) to the next whole row, and bank row 2 to the
#           next whole row (192.78 um).
# The receive strip runs under the partitions. Its 4 rows clear of the
# partitions' halo hold the port buffers of the receive pins, which
# otherwise sit in the band 1.6 mm from their pins and, with their wires,
# take about 1.3 ns of the receive input budget. For the partition of
# 808.32 x 1,606.50 um this gives channels of 38.40 um, a core of
# 3,348.48 x 2,283.12 um and a die of 3,408.96 x 2,343.60 um. The band
# (506,000 um2) and the bank channel (410,000 um2) then hold about
# 284,000 um2 of placed cells, 196,500 um2 from synthesis and the rest from
# scan and repair, so they are about 31% full. The channel leaves 122 um
# between the two facing rows of bank pins.
export RECEIVE_STRIP = 18.90
export BAND_HEIGHT   = 151.20
export BANK_CHANNEL  = 120.96
export BANK_GAP      = 40.32

PORT_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PORT_VIEWS)/capbuf_port.lef 2>/dev/null)
ifeq ($(words $(PORT_SIZE)),2)
OUTLINE := $(shell echo $(PORT_SIZE) | awk -v band=$(BAND_HEIGHT) -v channel=$(BANK_CHANNEL) \
    -v gap=$(BANK_GAP) -v strip=$(RECEIVE_STRIP) 'function up(v, p) { return int(v / p - 1e-6) + 1 } { \
    margin = 30.24; pitch = up($$1 + 36.0, 3.36) * 3.36; \
    width = 3 * pitch + $$1; banks = 4 * 784.48 + 3 * gap; \
    if (width < banks) width = up(banks, 0.48) * 0.48; \
    rows = up(strip, 3.78) + up($$2, 3.78) + up(band, 3.78) + up(191.34 + channel, 3.78) + up(191.34, 3.78); \
    printf "%.2f %.2f %.2f", width + 2 * margin, rows * 3.78 + 2 * margin, pitch - $$1 }')
else
$(error No partition view at $(PORT_VIEWS)/capbuf_port.lef)
endif

export DIE_AREA     = 0 0 $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export CORE_AREA    = 30.24 30.24 $(shell echo $(OUTLINE) | awk '{printf "%.2f %.2f", $$1 - 30.24, $$2 - 30.24}')
export PORT_CHANNEL = $(word 3,$(OUTLINE))

# Partitions, banks, keep-outs and fixed regions, then the pins beside them
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/capbuf/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/capbuf/pins.tcl
export MACRO_PLACE_HALO     = 3.84 3.78
export MACRO_ROWS_HALO_X    = 3.84
export MACRO_ROWS_HALO_Y    = 3.78
export TAPCELL_TCL          = $(FLOW_DIR)/common/tapcell.tcl

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/capbuf/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1

# Every port gets its buffer beside its pin from the placement hook, the
# receive pins in the receive strip, so the flow's own port buffering is off
export DONT_BUFFER_PORTS = 1

export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3

# Tracks on the cell grid, which the partition pins follow too
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl

export PDN_TCL      = $(FLOW_DIR)/capbuf/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/common/check_supply.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ============================================================================
# Placement
# ============================================================================

# Timing-driven placement stays off, as in the partition, because it resizes
# through the scan flops on this kit.
export PLACE_DENSITY     = 0.55
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/capbuf/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/capbuf/place_repair.tcl

# Chains 16 to 18 on the core tree. Chain 19 takes the APB tree and the clock
# mux enables on the reference trees, joined through lockup latches.
export SCAN_CORE_ROOT   = u_clock_mux.u_core_test_mux.u_cell
export SCAN_CORE_CHAINS = 16 17 18
export SCAN_OTHER_CHAIN = 19
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1

# ============================================================================
# Clock tree
# ============================================================================

# The partitions' views carry their own insertion delay (about 1.6 ns to
# the core registers at the slow corner), which the tree builder balances
# against the top's registers. The core root then stays under 3.5 ns at the
# partition pins.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW     = 0.30
export PRE_CTS_TCL      = $(FLOW_DIR)/capbuf/cts_setup.tcl

# The tree builder balances the top's registers against the partitions'
# sinks, whose insertion behind the pin is fixed by the views, so any wire
# delay that it misjudges on the top's deeper branches becomes skew across
# both levels. The trunks are routed on Metal5 and TopMetal1, on which they
# are priced: with every layer open, the global routes put them lower with
# twice the capacitance, and the estimate of 0.34 ns after the tree read
# 1.01 ns on the global routes (trial T48). The cell list is fixed, since the
# builder otherwise chooses it on its own and may keep to buffers alone.
# Only the root nets keep the wider rule. With it on half the levels, the
# trunks took the band's Metal5 (160% of its tracks at the worst gcells on
# trial T56), and a reset net that the repairs then led through the bank
# channel missed its shift-mode bound by 0.17 ns.
export CLOCK_ROUTING_LAYERS = Metal5-TopMetal1
export SIGNAL_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
                      sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_APPLY_NDR = root_only

# A leaf cluster may not span a bank row (191 um). Run S5 put a register of
# the band, 215 um below seven bank-channel registers, on one leaf, whose
# wire across bank row 1 gave 336 ps of clock slew at the typical corner.
export CTS_CLUSTER_DIAMETER = 100

# The port budgets follow the mean clock arrival, so timing is repaired only
# after the SDC has been read again behind the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/capbuf/cts_forward.tcl
export LEVEL_SDC             := $(SDC_FILE)

# The merge compares the four partitions' heads over up to 1.6 mm of band,
# and the repair's default price of area stopped about 1 ns short on those
# paths, with single-drive cells on 0.2 pF wires. The band is about a third
# full, so area is priced low here.
export REPAIR_AREA_PER_PERIOD = 20

# Sign-off extracts with 12% more capacitance than the flow, which left
# three pins over their limits, so repairs keep 15% in hand
export CAP_MARGIN  = 15
export SLEW_MARGIN = 15

# Repairs before routing keep 0.30 ns of setup and 0.10 ns of hold. On run
# T7 the routed wires read setup up to 0.29 ns and hold up to 0.11 ns below
# the global-route estimate at single endpoints, and the routed repair
# mends what is left.
export HOLD_SLACK_MARGIN  = 0.10
export SETUP_SLACK_MARGIN = 0.30

# ============================================================================
# Routing
# ============================================================================

# Layer capacity, and antenna diodes at the partition boundary once the
# repairs of global routing are done
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/common/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/capbuf/boundary_antennas.tcl

# Decap cells break rule M1.b of the kit's deck, so rows are filled with
# plain fill cells alone
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export SKIP_REPORT_METRICS = 1
