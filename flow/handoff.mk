# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of both routed levels and their check
# ----------------------------------------------------------------------------

ifndef capbuf_RESULTS
$(error flow/handoff.mk must be included after flow/flow.mk and flow/capbuf.mk)
endif

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_SDC_DIR ?= $(CONSTRAINTS_DIR)
HANDOFF_WORK    ?= $(HANDOFF_DIR)_work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_EXCERPT ?= $(HANDOFF_DIR)/excerpt.txt
SIGNOFF_DIR     := $(BUILD_DIR)/signoff
STA_SESSION     := openroad -no_init -no_splash -threads 1 -exit

# Runs whose layouts lie in the build folder
PORT_RUN ?= P11
TOP_RUN  ?= T16

# Each mode that sign-off judges gets a hand-off SDC at each level, so both
# sign-off configurations must list the same modes. An empty list stops the
# targets below.
ifndef HANDOFF_MODES
HANDOFF_MODES := $(shell python3 $(PROJECT_DIR)/scripts/handoff_reports.py modes \
                   $(foreach level,$(LEVELS),$(PROJECT_DIR)/signoff/$(level).toml))
endif
check_modes = @test -n "$(strip $(HANDOFF_MODES))" || \
    { echo "FAIL  no hand-off modes: both sign-off configurations must list the same modes"; exit 1; }

STD_TYP      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TECH_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_2P_LEF  := $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SRAM_1P_LEF  := $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# ============================================================================
# Inputs of each level
# ============================================================================

capbuf_port_HANDOFF_LEFS      := $(TECH_LEFS) $(SRAM_2P_LEF)
capbuf_port_HANDOFF_SLOW_LIBS := $(STD_SLOW) $(SRAM_2P_SLOW)
capbuf_port_HANDOFF_FAST_LIBS := $(STD_FAST) $(SRAM_2P_FAST)
capbuf_port_HANDOFF_DIR       := $(PORT_DIR)
capbuf_port_HANDOFF_RUN       := $(PORT_RUN)
capbuf_port_HANDOFF_SIGNOFF   := $(SIGNOFF_DIR)/capbuf_port

# The top reads the partition through the views that it was signed off with
capbuf_HANDOFF_LEFS      := $(TECH_LEFS) $(SRAM_1P_LEF) $(PORT_DIR)/abstract/capbuf_port.lef
capbuf_HANDOFF_SLOW_LIBS := $(STD_SLOW) $(SRAM_1P_SLOW) $(PORT_DIR)/abstract/capbuf_port_slow.lib
capbuf_HANDOFF_FAST_LIBS := $(STD_FAST) $(SRAM_1P_FAST) $(PORT_DIR)/abstract/capbuf_port_fast.lib
capbuf_HANDOFF_DIR       := $(TOP_DIR)
capbuf_HANDOFF_RUN       := $(TOP_RUN)
capbuf_HANDOFF_SIGNOFF   ?= $(SIGNOFF_DIR)/capbuf

# Files that the views are copied from. None of them is a prerequisite,
# since their rules belong to the layout flow, which must not run from here.
handoff_inputs = $($(1)_HANDOFF_DIR)/final/$(1).gds $($(1)_HANDOFF_DIR)/final/$(1).v \
                 $($(1)_HANDOFF_DIR)/final/$(1).def $($(1)_HANDOFF_DIR)/abstract/$(1).lef \
                 $(foreach corner,slow typ fast,$($(1)_HANDOFF_DIR)/abstract/$(1)_$(corner).lib) \
                 $(foreach corner,$(HANDOFF_CORNERS),$($(1)_HANDOFF_SIGNOFF)/parasitics/$(corner).spef) \
                 $($(1)_HANDOFF_SIGNOFF)/report.json

# ============================================================================
# Constraints
# ============================================================================

# $(call write_sdc,LEVEL,MODE,CORNER,CORNER_NAME,LIBS,OUT,FAST_ARRIVALS)
write_sdc = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_CORNER_NAME=$(4) \
    HANDOFF_RUN=$($(1)_HANDOFF_RUN) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(1)_$(2).sdc \
    HANDOFF_PROJECT=$(PROJECT_DIR) HANDOFF_LEFS="$($(1)_HANDOFF_LEFS)" HANDOFF_LIBS="$(5)" \
    HANDOFF_DEF=$($(1)_HANDOFF_DIR)/final/$(1).def HANDOFF_SPEF=$($(1)_HANDOFF_SIGNOFF)/parasitics/$(4).spef \
    HANDOFF_SIGNOFF_REPORT=$($(1)_HANDOFF_SIGNOFF)/report.json \
    HANDOFF_ARRIVALS=$(HANDOFF_WORK)/$(1)_$(2)_$(3).arrivals HANDOFF_OUT=$(6) HANDOFF_FAST_ARRIVALS=$(7) \
    $(STA_SESSION) $(PROJECT_DIR)/scripts/write_handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).log 2>&1 \
    || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).log; exit 1; }

# The hold budgets take the fast corner's mean arrival, so that corner is
# measured first, and the slow session writes the file
define handoff_sdc_rules

$(HANDOFF_WORK)/$(1)_$(2)_fast.arrivals: $(PROJECT_DIR)/scripts/write_handoff_sdc.tcl \
        $(wildcard $(HANDOFF_SDC_DIR)/$(1)_*)
	mkdir -p $(HANDOFF_WORK)
	$(call write_sdc,$(1),$(2),fast,fast_1p32V_m40C,$($(1)_HANDOFF_FAST_LIBS),,)

$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)_$(2)_fast.arrivals
	mkdir -p $(HANDOFF_DIR)/$(1)
	$(call write_sdc,$(1),$(2),slow,slow_1p08V_125C,$($(1)_HANDOFF_SLOW_LIBS),$$@,$$<)
	grep -h "^INFO" $(HANDOFF_WORK)/$(1)_$(2)_fast.log $(HANDOFF_WORK)/$(1)_$(2)_slow.log

endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

HANDOFF_SDCS := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc))

handoff-sdc: $(HANDOFF_SDCS)
	$(check_modes)

# ============================================================================
# Views
# ============================================================================

# $(call copy_views,LEVEL) copies GDS, LEF, Liberty, netlist, DEF and the
# sign-off SPEF of every corner
define copy_views
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $($(1)_HANDOFF_DIR)/final/$(1).gds $($(1)_HANDOFF_DIR)/final/$(1).v $($(1)_HANDOFF_DIR)/final/$(1).def \
	    $($(1)_HANDOFF_DIR)/abstract/$(1).lef $($(1)_HANDOFF_DIR)/abstract/$(1)_*.lib $(HANDOFF_DIR)/$(1)/
	for corner in $(HANDOFF_CORNERS); do \
	    cp $($(1)_HANDOFF_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$${corner%%_*}.spef; \
	done

endef

# ============================================================================
# Reports
# ============================================================================

# Timing, clock trees, power, drop, DRC, LVS and size, as sign-off, the
# flow and the project's checks wrote them. The clock checks cover both
# levels, so they go with the top.
copy_reports = python3 $(PROJECT_DIR)/scripts/handoff_reports.py collect --signoff $($(1)_HANDOFF_SIGNOFF) \
    --flow-reports $($(1)_HANDOFF_DIR)/reports --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
    --checks $(2) --out $(HANDOFF_DIR)/$(1)/reports

HANDOFF_CHECKS_DIR ?= $(BUILD_DIR)/checks
HANDOFF_TOP_CHECKS := $(foreach corner,slow fast,$(HANDOFF_CHECKS_DIR)/check_clocks_$(corner).log \
                      $(HANDOFF_CHECKS_DIR)/check_flat_$(corner).log)

# ============================================================================
# Hand-off
# ============================================================================

# The top's timing views are the one input that no sign-off build writes.
# They come from its routed database, which must already be there.
handoff:
	$(check_modes)
	@test -f $(capbuf_RESULTS)/6_final.odb || { echo "FAIL  the top is not routed"; exit 1; }
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/capbuf.mk abstract-top \
	    -o $(capbuf_RESULTS)/6_final.odb
	@missing=0; for file in $(foreach level,$(LEVELS),$(call handoff_inputs,$(level))) $(HANDOFF_TOP_CHECKS); do \
	    test -f $$file || { echo "FAIL  $$file is missing"; missing=1; }; \
	done; exit $$missing
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(foreach level,$(LEVELS),$(call copy_views,$(level)))
	status=0; \
	$(MAKE) --no-print-directory -k -f $(PROJECT_DIR)/Makefile handoff-sdc HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) || status=1; \
	$(call copy_reports,capbuf_port,) || status=1; \
	$(call copy_reports,capbuf,$(HANDOFF_TOP_CHECKS)) || status=1; \
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs ls -l | awk '{printf "%12d  %s\n", $$5, $$9}'; \
	exit $$status

# Short excerpts of both levels' reports for a run record
handoff-excerpt:
	python3 $(PROJECT_DIR)/scripts/handoff_reports.py excerpt --handoff $(HANDOFF_DIR) \
	    --levels $(LEVELS) --out $(HANDOFF_EXCERPT)
	cat $(HANDOFF_EXCERPT)

# ============================================================================
# Check
# ============================================================================

# Each mode of each level is read in a session of its own with the hand-off
# views alone and the kit's cells: the partition from its own netlist, the
# top from its netlist with the partition's LEF and Liberty. The session
# then reads the level's own Liberty of each corner and checks its scan arcs
# against the clocks of the mode.
check_libs = $(if $(filter capbuf,$(1)),$(STD_SLOW) $(SRAM_1P_SLOW) $(2)/capbuf_port/capbuf_port_slow.lib,$(STD_SLOW) $(SRAM_2P_SLOW))
check_lefs = $(if $(filter capbuf,$(1)),$(TECH_LEFS) $(SRAM_1P_LEF) $(2)/capbuf_port/capbuf_port.lef,$(TECH_LEFS) $(SRAM_2P_LEF))

# A session passes when the script says so and the log holds no warning
# or error. Two messages are let through: the timer's note on clocks
# without a common period, which the crossings are built for, and its note
# that a memory's BIST select is no valid endpoint. The Liberty gives the
# select no timing check, and its one-period bound and hold false path are
# the self-test's written exception, which sign-off times.
# $(call check_sdc,LEVEL,SDC,LOG,HANDOFF)
check_sdc = status=0; CHECK_LEVEL=$(1) CHECK_SDC=$(2) CHECK_WORK=$(dir $(3)) \
    CHECK_LEFS="$(call check_lefs,$(1),$(4))" CHECK_LIBS="$(call check_libs,$(1),$(4))" \
    CHECK_NETLIST=$(4)/$(1)/$(1).v CHECK_MODELS="$(foreach corner,slow typ fast,$(4)/$(1)/$(1)_$(corner).lib)" \
    $(STA_SESSION) $(PROJECT_DIR)/scripts/check_handoff.tcl > $(3) 2>&1 || status=1; \
    grep -E "^(PASS|FAIL)" $(3) || echo "FAIL  $(1) $(notdir $(2)): the session ended without a verdict, see $(3)"; \
    if grep -E "WARNING|ERROR|Warning|Error" $(3) | grep -v -E "STA-1010|STA-1551.*/[AB]_BIST_EN' is not a valid endpoint"; then status=1; fi; \
    test $$status -eq 0

check-handoff:
	$(check_modes)
	@mkdir -p $(HANDOFF_WORK)/check
	@status=0; \
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	    ( $(call check_sdc,$(level),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc,$(HANDOFF_WORK)/check/$(level)_$(mode).log,$(HANDOFF_DIR)) ) || status=1;)) \
	exit $$status

# A hand-off file with a broken pin path must fail the check
HANDOFF_CASE_DIR := $(HANDOFF_WORK)/case

check-handoff-case:
	@mkdir -p $(HANDOFF_CASE_DIR)
	@sed -f $(PROJECT_DIR)/tests/cases/handoff_broken_path.sed $(HANDOFF_DIR)/capbuf/capbuf_gbe.sdc \
	    > $(HANDOFF_CASE_DIR)/capbuf_gbe.sdc
	@! cmp -s $(HANDOFF_DIR)/capbuf/capbuf_gbe.sdc $(HANDOFF_CASE_DIR)/capbuf_gbe.sdc \
	    || { echo "FAIL  the case left the constraints as they were"; exit 1; }
	@if ( $(call check_sdc,capbuf,$(HANDOFF_CASE_DIR)/capbuf_gbe.sdc,$(HANDOFF_CASE_DIR)/capbuf_gbe.log,$(HANDOFF_DIR)) ); then \
	    echo "FAIL  check-handoff passed a broken pin path"; exit 1; \
	else \
	    echo "PASS  check-handoff fails on a broken pin path"; \
	fi

# A partition model without the arcs of scan_clk must fail in shift at both
# levels. The partition's scan ports then take no arc from a clock of the
# mode, and at the top the partitions' scan and receive pins reach no
# check. HANDOFF_CASE_MODELS may name a folder of such models, such as those
# of release 1.0. Without it the arcs of scan_clk are taken out of the
# hand-off models.
HANDOFF_SCAN_CASE   := $(HANDOFF_WORK)/scan_case
HANDOFF_CASE_MODELS ?=
HANDOFF_CASE_MODE   ?= shift

check-handoff-scan-case:
	@rm -rf $(HANDOFF_SCAN_CASE)
	@for level in $(LEVELS); do \
	    mkdir -p $(HANDOFF_SCAN_CASE)/$$level; \
	    for file in $(HANDOFF_DIR)/$$level/*; do ln -s $$(readlink -f $$file) $(HANDOFF_SCAN_CASE)/$$level/; done; \
	done
	@for corner in slow typ fast; do \
	    model=capbuf_port/capbuf_port_$$corner.lib; \
	    rm -f $(HANDOFF_SCAN_CASE)/$$model; \
	    $(if $(HANDOFF_CASE_MODELS),cp $(HANDOFF_CASE_MODELS)/capbuf_port_$$corner.lib $(HANDOFF_SCAN_CASE)/$$model, \
	        python3 $(PROJECT_DIR)/scripts/handoff_reports.py strip --related scan_clk \
	        $(HANDOFF_DIR)/$$model $(HANDOFF_SCAN_CASE)/$$model) || exit 1; \
	    ! cmp -s $(HANDOFF_DIR)/$$model $(HANDOFF_SCAN_CASE)/$$model \
	        || { echo "FAIL  the case left $$model as it was"; exit 1; }; \
	done
	@status=0; \
	$(foreach level,$(LEVELS),\
	    log=$(HANDOFF_SCAN_CASE)/$(level)_$(HANDOFF_CASE_MODE).log; \
	    if ( $(call check_sdc,$(level),$(HANDOFF_DIR)/$(level)/$(level)_$(HANDOFF_CASE_MODE).sdc,$(HANDOFF_SCAN_CASE)/$(level)_$(HANDOFF_CASE_MODE).log,$(HANDOFF_SCAN_CASE)) ); then \
	        echo "FAIL  check-handoff passed $(level) in $(HANDOFF_CASE_MODE) with a partition model without scan arcs"; status=1; \
	    elif ! grep -qE "^FAIL .*scan_(in|out)" $$log; then \
	        echo "FAIL  check-handoff failed $(level) in $(HANDOFF_CASE_MODE), but named no scan port"; status=1; \
	    else \
	        echo "PASS  check-handoff fails $(level) in $(HANDOFF_CASE_MODE) on a partition model without scan arcs"; \
	    fi;) \
	exit $$status

.PHONY: handoff handoff-sdc handoff-excerpt check-handoff check-handoff-case check-handoff-scan-case
