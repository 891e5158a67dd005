# ----------------------------------------------------------------------------
# capbuf.mk  Top-level synthesis, floorplan, placement and early sign-off
# ----------------------------------------------------------------------------

# The stage rules of both levels come from flow.mk. This fragment adds the
# partition views that the top reads, and the top's own targets.
ifndef capbuf_NETLIST
$(error flow/capbuf.mk must be included after flow/flow.mk)
endif

TOP_THREADS  := 8
TOP_ABSTRACT := $(TOP_DIR)/abstract

# ============================================================================
# Partition views
# ============================================================================

# The top reads the partition's own abstract once its flow has written one.
# Until then it reads interim views in build/capbuf/abstract: the outline and
# pins of the placed partition, or the estimated outline before that, with
# the port budgets as timing arcs.
PORT_VIEWS = $(if $(wildcard $(PORT_DIR)/abstract/capbuf_port_slow.lib),$(PORT_DIR)/abstract,$(TOP_ABSTRACT))
export PORT_VIEWS

# Without a placed partition the rule count is taken from the top RTL
PORT_RULES = $(shell sed -n 's/.*localparam int RULES *= *\([0-9]*\).*/\1/p' $(PROJECT_DIR)/rtl/top/capbuf.sv)

$(TOP_ABSTRACT)/capbuf_port_slow.lib: $(FLOW_DIR)/capbuf/port_views.py $(wildcard $(capbuf_port_DEF))
	python3 $(FLOW_DIR)/capbuf/port_views.py --out $(TOP_ABSTRACT) \
	    $(if $(wildcard $(capbuf_port_DEF)),--def $(capbuf_port_DEF),--rules $(PORT_RULES))

abstract-interim: $(TOP_ABSTRACT)/capbuf_port_slow.lib

$(capbuf_NETLIST): $(PORT_VIEWS)/capbuf_port_slow.lib

# ============================================================================
# Stages
# ============================================================================

floorplan-top: $(capbuf_RESULTS)/2_floorplan.odb
	@grep -h "FLW" $(capbuf_LOG)/2_floorplan.log | grep -v "^\[WARNING"

# ============================================================================
# Early sign-off
# ============================================================================

# Judged on the placed DEF once it exists, since that holds the stitched scan
# ports, and on the synthesized netlist before
EARLY_INPUT = $(if $(wildcard $(capbuf_DEF)),$(capbuf_DEF),$(capbuf_NETLIST))

early-top: $(capbuf_NETLIST)
	signoff run signoff/capbuf.toml --early $(EARLY_INPUT) --out $(TOP_DIR)/early \
	    > $(TOP_DIR)/early.log 2>&1 || (tail -30 $(TOP_DIR)/early.log; exit 1)
	tail -3 $(TOP_DIR)/early.log

synth-top floorplan-top place-top early-top image-top abstract-interim: THREADS = $(TOP_THREADS)
cts-top grt-top route-top final-top: THREADS = $(TOP_THREADS)
$(capbuf_NETLIST) $(capbuf_RESULTS)/%.odb $(capbuf_DEF): THREADS = $(TOP_THREADS)
$(TOP_DIR)/final/%: THREADS = $(TOP_THREADS)

# ============================================================================
# Whole build
# ============================================================================

# Every level from empty build folders to GDS, then the sign-off command on
# each and the project's own checks. The top runs in a make of its own, so
# that it reads the routed partition's views. The partition's sign-off runs
# beside the top's layout, and the own checks beside the top's sign-off,
# which needs the partition's verdict. SIGNOFF_ARGS goes to the sign-off
# command (--record renews runs/signoff.csv).
FLOW_FILES = --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/capbuf.mk

signoff:
	rm -rf $(PORT_DIR) $(TOP_DIR) $(BUILD_DIR)/checks $(BUILD_DIR)/sim $(BUILD_DIR)/formal
	mkdir -p $(BUILD_DIR)
	status=0; \
	$(MAKE) $(FLOW_FILES) final-port || status=1; \
	$(MAKE) $(FLOW_FILES) signoff-port > $(BUILD_DIR)/signoff_port.out 2>&1 & port=$$!; \
	$(MAKE) $(FLOW_FILES) final-top || status=1; \
	wait $$port || status=1; \
	cat $(BUILD_DIR)/signoff_port.out; \
	$(MAKE) --no-print-directory -k -j 3 -f $(PROJECT_DIR)/Makefile own-checks \
	    PORT_SIM_NETLIST=$(PORT_DIR)/final/capbuf_port.v TOP_SIM_NETLIST=$(TOP_DIR)/final/capbuf.v \
	    > $(BUILD_DIR)/own_checks.out 2>&1 & checks=$$!; \
	$(MAKE) $(FLOW_FILES) signoff-top || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD_DIR)/own_checks.out; \
	exit $$status

.PHONY: signoff

.PHONY: floorplan-top early-top abstract-interim
