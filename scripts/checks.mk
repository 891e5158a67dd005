# ----------------------------------------------------------------------------
# checks.mk  Layout and timing checks of both levels
# ----------------------------------------------------------------------------

ifndef capbuf_RESULTS
$(error scripts/checks.mk must be included after flow/flow.mk and flow/capbuf.mk)
endif

CHECKS_DIR    := $(BUILD_DIR)/checks
CHECK_SCRIPTS := $(PROJECT_DIR)/scripts
CHECK_MODES   ?= gbe fe shift capture
CHECK_CORNERS ?= slow fast
CHECK_SDC_DIR ?= $(PROJECT_DIR)/constraints
CHECK_PIN_WINDOW ?= $(PROJECT_DIR)/constraints/capbuf_port_pins.tcl

# ============================================================================
# Inputs
# ============================================================================

# The latest database of a level: routed, with its clock tree, or placed
latest_db = $(firstword $(wildcard $(addprefix $($(1)_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
PORT_CHECK_DB := $(call latest_db,capbuf_port)
TOP_CHECK_DB  := $(call latest_db,capbuf)

# Clocks are propagated once both levels have their trees
tree_stage = $(filter 4_cts.odb 5_route.odb 6_final.odb,$(notdir $(1)))
CHECK_TREE := $(if $(and $(call tree_stage,$(PORT_CHECK_DB)),$(call tree_stage,$(TOP_CHECK_DB))),1,0)

# Layouts: the final DEF once it exists, the placed one before
PORT_LAYOUT_DEF ?= $(firstword $(wildcard $(PORT_DIR)/final/capbuf_port.def) $(capbuf_port_DEF))
TOP_LAYOUT_DEF  ?= $(firstword $(wildcard $(TOP_DIR)/final/capbuf.def) $(capbuf_DEF))
PORT_LEF        ?= $(PORT_VIEWS)/capbuf_port.lef
TOPMETAL2_DEF   ?= $(TOP_LAYOUT_DEF)
TOPMETAL2_LEFS  ?= $(LEFS) $(PORT_LEF)

STD_FAST     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_2P_FAST := $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
SRAM_1P_FAST := $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export CHECK_SLOW_LIBS := $(STD_SLOW) $(SRAM_2P_SLOW) $(SRAM_1P_SLOW)
export CHECK_FAST_LIBS := $(STD_FAST) $(SRAM_2P_FAST) $(SRAM_1P_FAST)

# ============================================================================
# Netlists and parasitics of each level
# ============================================================================

NETLIST_DIR := $(CHECKS_DIR)/netlists

# The databases are not prerequisites, because their rules belong to the
# layout flow and must not run from here. A level is exported again when
# its database is newer than the export.
# $(1) level, $(2) database, $(3) libraries
define export_level
	@test -n "$(2)" || { echo "FAIL  $(1) has no placed or later database"; exit 1; }
	@mkdir -p $(NETLIST_DIR)
	@if [ ! $(NETLIST_DIR)/$(1).spef -nt $(2) ] || [ ! $(NETLIST_DIR)/$(1).spef -nt $(CHECK_SCRIPTS)/check_netlist.tcl ]; then \
	    PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LIBS="$(3)" CHECK_DB=$(2) CHECK_OUT=$(NETLIST_DIR)/$(1) \
	    $(CHECK_TOOL) $(CHECK_SCRIPTS)/check_netlist.tcl > $(NETLIST_DIR)/$(1).log 2>&1 \
	        || { tail -20 $(NETLIST_DIR)/$(1).log; exit 1; }; \
	fi
	@tail -1 $(NETLIST_DIR)/$(1).log

endef

check-netlists:
	$(call export_level,capbuf_port,$(PORT_CHECK_DB),$(STD_SLOW) $(SRAM_2P_SLOW))
	$(call export_level,capbuf,$(TOP_CHECK_DB),$(STD_SLOW) $(SRAM_1P_SLOW) $(PORT_VIEWS)/capbuf_port_slow.lib)

# ============================================================================
# Timing checks
# ============================================================================

# $(1) check; one session for each corner, each with its own log
define run_corners
	@mkdir -p $(CHECKS_DIR)
	@echo "INFO  capbuf_port from $(notdir $(PORT_CHECK_DB)), capbuf from $(notdir $(TOP_CHECK_DB)), clock trees $(if $(filter 1,$(CHECK_TREE)),propagated,ideal)"
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	    log=$(CHECKS_DIR)/$(1)_$$corner.log; \
	    CHECK_CORNER=$$corner CHECK_MODES="$(CHECK_MODES)" CHECK_TREE=$(CHECK_TREE) \
	    CHECK_SDC_DIR=$(CHECK_SDC_DIR) CHECK_PIN_WINDOW=$(CHECK_PIN_WINDOW) \
	    CHECK_TOP_NETLIST=$(NETLIST_DIR)/capbuf.v CHECK_TOP_SPEF=$(NETLIST_DIR)/capbuf.spef \
	    CHECK_PORT_NETLIST=$(NETLIST_DIR)/capbuf_port.v CHECK_PORT_SPEF=$(NETLIST_DIR)/capbuf_port.spef \
	    $(CHECK_TOOL) $(CHECK_SCRIPTS)/$(1).tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|NOTE|INFO|FIGURE) |^$(1) |^Error' $$log || tail -5 $$log; \
	done; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL"; exit 1; fi; \
	echo "$(1): PASS at corners $(CHECK_CORNERS)"
endef

check-clocks: check-netlists
	$(call run_corners,check_clocks)

check-timebus: check-netlists
	$(call run_corners,check_timebus)

check-flat: check-netlists
	$(call run_corners,check_flat)

# The clock mux gates without the enables' case analysis, in both
# functional modes
check-clock-mux: check-netlists
	$(call run_corners,check_clock_mux)

# Bad input: a gating margin of 1 ns, which the fast enable cannot leave in
# half a reference period, must fail
check-clock-mux-case: check-netlists
	@if CHECK_GATING_MARGIN=1.0 $(MAKE) --no-print-directory check-clock-mux CHECKS_DIR=$(CHECKS_DIR)/case \
	    > $(CHECKS_DIR)/check_clock_mux_case.log 2>&1; then \
	    echo "FAIL  check-clock-mux passed with a 1 ns gating margin"; exit 1; \
	else \
	    grep -E '^FAIL ' $(CHECKS_DIR)/case/check_clock_mux_slow.log | head -3; \
	    echo "check-clock-mux-case: the check failed on the bad input, as it must"; \
	fi

# Bad input: the pin window of a partition signed off with both clock pins
# arriving together, which the top's two trees cannot give
check-clocks-pin-case: check-netlists
	@if $(MAKE) --no-print-directory check-clocks CHECKS_DIR=$(CHECKS_DIR)/case \
	    CHECK_PIN_WINDOW=$(PROJECT_DIR)/tests/cases/pin_window_zero.tcl \
	    > $(CHECKS_DIR)/check_clocks_pin_case.log 2>&1; then \
	    echo "FAIL  check-clocks passed with a zero pin window"; exit 1; \
	else \
	    grep -E '^FAIL .*pin window' $(CHECKS_DIR)/case/check_clocks_slow.log | head -3; \
	    grep -qE '^FAIL .*pin window' $(CHECKS_DIR)/case/check_clocks_slow.log || \
	        { echo "FAIL  check-clocks failed, but not on the pin window"; exit 1; }; \
	    echo "check-clocks-pin-case: the check failed on the bad input, as it must"; \
	fi

# ============================================================================
# Layout checks
# ============================================================================

check-utilization:
	python3 $(CHECK_SCRIPTS)/check_utilization.py \
	    --synth-reports $(PORT_DIR)/synth/reports --port-def $(PORT_LAYOUT_DEF) \
	    --port-lef $(PORT_LEF) --top-def $(TOP_LAYOUT_DEF) --lefs $(LEFS) \
	    --port-settings $(FLOW_DIR)/capbuf_port/config.mk

check-topmetal2:
	@mkdir -p $(CHECKS_DIR)
	CHECK_LEFS="$(TOPMETAL2_LEFS)" CHECK_DEF=$(TOPMETAL2_DEF) \
	$(CHECK_TOOL) $(CHECK_SCRIPTS)/check_topmetal2.tcl > $(CHECKS_DIR)/check_topmetal2.log 2>&1 \
	    || { grep -E '^(PASS|FAIL|INFO) |^check_topmetal2|^Error' $(CHECKS_DIR)/check_topmetal2.log \
	         || tail -5 $(CHECKS_DIR)/check_topmetal2.log; exit 1; }
	@grep -E '^(PASS|FAIL|INFO) |^check_topmetal2' $(CHECKS_DIR)/check_topmetal2.log

checks: check-utilization check-topmetal2 check-clocks check-timebus check-flat check-clock-mux

.PHONY: check-netlists check-utilization check-topmetal2 check-clocks check-timebus check-flat checks \
        check-clock-mux check-clock-mux-case check-clocks-pin-case
