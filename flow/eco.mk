# ----------------------------------------------------------------------------
# eco.mk  Clock-mux ECO on the routed top
# ----------------------------------------------------------------------------

ifndef capbuf_NETLIST
$(error flow/eco.mk must be included after flow/flow.mk)
endif

ECO_DIR     := $(BUILD_DIR)/capbuf_eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCH   := $(PROJECT_DIR)/eco/clock_mux.patch
ECO_SCRIPT  := $(PROJECT_DIR)/eco/clock_mux.tcl

# ============================================================================
# Patched sources
# ============================================================================

# The frozen RTL and bench stay as they are. The patch is applied to a copy,
# whose design file names the copy's sources from the project's root.
ECO_SOURCES := $(shell find $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb -type f) $(PROJECT_DIR)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(ECO_SRC)/
	cp $(PROJECT_DIR)/design.json $(ECO_SRC)/design.json.tmp
	cd $(ECO_SRC) && mv design.json.tmp design.json && patch -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i -E 's#"((rtl|tb)/[^"]*)"#"build/capbuf_eco/src/\1"#g' $@

eco-src: $(ECO_SRC)/design.json

ECO_RTL = $(call rtl_files,$(ECO_SRC)/rtl/lib) $(call rtl_files,$(ECO_SRC)/rtl/top)

# ============================================================================
# Synthesis
# ============================================================================

# The whole patched top, the reference of the ECO's equivalence checks
ECO_NETLIST := $(ECO_DIR)/synth/capbuf.v

$(ECO_NETLIST): $(ECO_SRC)/design.json $(TOP_SDC) $(TOP_SDC_SOURCES) $(TOOLS_DIR)/synth.tcl \
        $(PORT_VIEWS)/capbuf_port_slow.lib
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth/reports
	DESIGN_NAME=capbuf SYNTH_SOURCES="$(ECO_RTL)" SYNTH_PARAMETERS="$(TOP_PARAMS)" \
	SYNTH_LIBS="$(TOP_LIBS)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIRS="$(SDC_DIRS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(ECO_DIR)/synth/reports SYNTH_STAGES=$(ECO_DIR)/synth/stages \
	$(call run_synthesis,$(ECO_DIR)/synth/reports) > $(ECO_DIR)/synth/synth.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)
	mv $@.tmp $@
	cat $(ECO_DIR)/synth/reports/results.txt

# The patched mux alone, whose cells the ECO copies into the routed top
ECO_MUX_NETLIST := $(ECO_DIR)/mux/capbuf_clock_mux.v
ECO_MUX_RTL      = $(addprefix $(ECO_SRC)/rtl/,lib/capbuf_clock_test_mux.sv lib/capbuf_reset_sync.sv \
                   lib/capbuf_sync_falling.sv top/capbuf_clock_mux.sv)

$(ECO_MUX_NETLIST): $(ECO_SRC)/design.json $(PROJECT_DIR)/eco/clock_mux.sdc $(TOOLS_DIR)/synth.tcl
	rm -rf $(ECO_DIR)/mux
	mkdir -p $(ECO_DIR)/mux/reports
	DESIGN_NAME=capbuf_clock_mux SYNTH_SOURCES="$(ECO_MUX_RTL)" SYNTH_PARAMETERS="" \
	SYNTH_LIBS="$(STD_SLOW)" SYNTH_SDC=$(PROJECT_DIR)/eco/clock_mux.sdc SYNTH_SDC_DIRS="$(SDC_DIRS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(ECO_DIR)/mux/reports \
	SYNTH_STAGES=$(ECO_DIR)/mux/stages \
	$(call run_synthesis,$(ECO_DIR)/mux/reports) > $(ECO_DIR)/mux/synth.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/mux/synth.log; exit 1)
	mv $@.tmp $@
	cat $(ECO_DIR)/mux/reports/results.txt

eco-synth: $(ECO_NETLIST) $(ECO_MUX_NETLIST)

$(ECO_NETLIST) $(ECO_MUX_NETLIST): THREADS = $(TOP_THREADS)

.PHONY: eco-src eco-synth

# ============================================================================
# ECO on the routed top
# ============================================================================

# The start is the routed and filled top of the frozen flow (layout T16)
ECO_START   := $(capbuf_RESULTS)/6_final.odb
ECO_RESULTS := $(ECO_DIR)/orfs/results/ihp-sg13g2/capbuf/base
ECO_LOG     := $(ECO_DIR)/logs
ECO_CELLS   := $(ECO_DIR)/mux/cells.tcl
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLOW_DIR)/capbuf/config.mk NUM_CORES=$(THREADS) \
               WORK_HOME=$(ECO_DIR)/orfs SDC_FILE=$(TOP_SDC) SYNTH_NETLIST_FILES=$(ECO_NETLIST)

$(ECO_CELLS): $(ECO_MUX_NETLIST) $(PROJECT_DIR)/eco/netlist_cells.py
	python3 $(PROJECT_DIR)/eco/netlist_cells.py $< --output $@

# The ECO writes the filled database of its own results folder, and the
# frozen flow's final report and stream take it from there
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START) $(ECO_CELLS) $(ECO_SCRIPT) $(FLOW_DIR)/common/load_routed.tcl
	rm -rf $(ECO_DIR)/orfs $(ECO_LOG)
	mkdir -p $(ECO_RESULTS) $(ECO_LOG)
	LOAD_SLOW_LIBS="$(TOP_LIBS)" LOAD_FAST_LIBS="$(TOP_FAST_LIBS)" \
	LOAD_DB=$(ECO_START) LOAD_SDC=$(capbuf_RESULTS)/6_final.sdc LOAD_DONT_USE="$(LAYOUT_DONT_USE)" \
	LOAD_ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) ECO_CELLS=$(ECO_CELLS) ECO_OUTPUT=$@.tmp \
	$(ROUTER) $(ECO_SCRIPT) > $(ECO_LOG)/5_eco.log 2>&1 || (tail -30 $(ECO_LOG)/5_eco.log; exit 1)
	cp $(capbuf_RESULTS)/5_route.sdc $(capbuf_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	mv $@.tmp $@
	grep -h "FLW-095\|Number of violations" $(ECO_LOG)/5_eco.log | tail -8

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report > $(ECO_LOG)/6_final.log 2>&1 || (tail -20 $(ECO_LOG)/6_final.log; exit 1)

# Export, reports in every mode and stream are the frozen top's own rules,
# run on the ECO's folder. The patched top's netlist is sign-off's
# reference for the ECO, so it is built here too.
eco-final: $(ECO_RESULTS)/6_final.odb $(ECO_NETLIST)
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/capbuf.mk final-top \
	    TOP_DIR=$(ECO_DIR) -o $(ECO_RESULTS)/6_final.odb

eco-route: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/%.odb: THREADS = $(TOP_THREADS)
eco-route eco-final: THREADS = $(TOP_THREADS)

.PHONY: eco-route eco-final

# The scan chains of the ECO layout, as the frozen flow's stitch log gives
# them with chain 19 as the ECO counted it
ECO_STITCH_LOG := $(ECO_LOG)/scan_chains.log

$(ECO_STITCH_LOG): $(ECO_RESULTS)/6_1_fill.odb $(capbuf_LOG)/3_global_place.log
	grep -E "Scan chain [0-9]+:|lockup latches inserted" $(capbuf_LOG)/3_global_place.log \
	    | grep -v "Scan chain 19:" > $@.tmp
	grep "Scan chain 19:" $(ECO_LOG)/5_eco.log >> $@.tmp
	test $$(grep -c "Scan chain" $@.tmp) -eq $$(grep -c "Scan chain" $(capbuf_LOG)/3_global_place.log)
	mv $@.tmp $@

eco-stitch: $(ECO_STITCH_LOG)

# ============================================================================
# Sign-off and checks of the ECO layout
# ============================================================================

signoff-eco: eco-final $(ECO_STITCH_LOG)
	signoff run signoff/capbuf_eco.toml $(SIGNOFF_ARGS) > $(ECO_DIR)/signoff.log 2>&1 \
	    || (tail -30 $(ECO_DIR)/signoff.log; exit 1)
	tail -3 $(ECO_DIR)/signoff.log

# The project's own checks, on the ECO's layout and netlist with the
# patched sources
ECO_CHECK_VARIABLES = TOP_CHECK_DB=$(ECO_RESULTS)/6_final.odb TOP_LAYOUT_DEF=$(ECO_DIR)/final/capbuf.def \
                      CHECKS_DIR=$(ECO_DIR)/checks SIM_DIR=$(ECO_DIR)/sim SIM_DESIGN=$(ECO_SRC)/design.json \
                      TOP_SIM_NETLIST=$(ECO_DIR)/final/capbuf.v TOP_STITCH_LOG=$(ECO_STITCH_LOG) \
                      PORT_SIM_NETLIST=$(PORT_DIR)/final/capbuf_port.v

.PHONY: eco-stitch signoff-eco

# ============================================================================
# Equivalence
# ============================================================================

# The ECO netlist against the patched RTL, in functional mode with the scan
# inputs held as in CI. The prover refuses paths through the build link, so
# it runs in the real folder with its inputs one folder below.
ECO_PROOF := $(ECO_DIR)/proof

equiv-eco: $(ECO_RESULTS)/6_final.odb $(ECO_NETLIST)
	rm -rf $(ECO_PROOF)
	mkdir -p $(ECO_PROOF)/in
	$(call write_reference,capbuf,$(ECO_PROOF)/in/reference.v,$(ECO_RTL),$(TOP_LIBS),$(TOP_PARAMS)) \
	    > $(ECO_PROOF)/reference.log 2>&1 || (tail -20 $(ECO_PROOF)/reference.log; exit 1)
	EXPORT_DB=$< EXPORT_NETLIST=$(ECO_PROOF)/in/netlist.v \
	$(ROUTER) $(PROJECT_DIR)/eco/functional.tcl > $(ECO_PROOF)/export.log 2>&1 \
	    || (tail -20 $(ECO_PROOF)/export.log; exit 1)
	cp -r $(ECO_DIR)/synth/stages $(ECO_PROOF)/in/stages
	$(call write_proof_job,$(ECO_PROOF)/job.yaml,capbuf,in/reference.v,in/netlist.v,in/stages,$(TOP_CLOCKS),$(TOP_LIBS),$(TOP_RESETS))
	cd -P $(ECO_PROOF) && $(PROVE) job.yaml > prove.log 2>&1 || (tail -30 prove.log; exit 1)
	tail -5 $(ECO_PROOF)/prove.log

equiv-eco: THREADS = $(TOP_THREADS)

.PHONY: equiv-eco

# The same proof with release 1.1's RTL as reference must fail
equiv-eco-case: $(ECO_RESULTS)/6_final.odb $(ECO_NETLIST)
	status=0; $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile equiv-eco 'ECO_RTL=$$(TOP_RTL)' \
	    ECO_PROOF=$(ECO_DIR)/proof_case > $(ECO_DIR)/proof_case.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL equiv-eco passed with release 1.1's RTL"; exit 1; fi; \
	if ! grep -q "NOT-EQUIVALENT" $(ECO_DIR)/proof_case/prove.log; then \
	    echo "FAIL equiv-eco failed without a verdict, see $(ECO_DIR)/proof_case.log"; exit 1; fi; \
	echo "PASS equiv-eco finds release 1.1's RTL not equal to the ECO netlist"

.PHONY: equiv-eco-case

# ============================================================================
# Hand-off
# ============================================================================

# The partition's views as they are, and the top's from the ECO layout with
# its own sign-off and checks
ECO_RUN ?= E3

handoff:
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile handoff-views TOP_DIR=$(ECO_DIR) TOP_RUN=$(ECO_RUN) \
	    capbuf_HANDOFF_SIGNOFF=$(BUILD_DIR)/signoff/capbuf_eco HANDOFF_CHECKS_DIR=$(ECO_DIR)/checks

.PHONY: handoff

# ============================================================================
# Pictures
# ============================================================================

# The whole ECO layout, and the clock mux's fence, where the new cells are
image-eco: $(ECO_DIR)/final/capbuf.def
	mkdir -p $(PROJECT_DIR)/doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_LEFS="$(LEFS) $(TOP_EXTRA_LEFS)" \
	IMAGE_FILE=$(PROJECT_DIR)/doc/images/capbuf_route.png \
	openroad -no_init -exit $(FLOW_DIR)/common/save_image.tcl > $(ECO_LOG)/image.log 2>&1 \
	    || (tail -20 $(ECO_LOG)/image.log; exit 1)
	area=$$(awk '$$2 == "clock_mux" && $$3 == "(" {printf "%.2f %.2f %.2f %.2f", $$4 / 1000, $$5 / 1000, $$8 / 1000, $$9 / 1000}' $<); \
	test -n "$$area" || { echo "FAIL  no clock_mux fence in $<"; exit 1; }; \
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_LEFS="$(LEFS) $(TOP_EXTRA_LEFS)" IMAGE_AREA="$$area" \
	IMAGE_FILE=$(PROJECT_DIR)/doc/images/capbuf_eco_mux.png \
	openroad -no_init -exit $(FLOW_DIR)/common/save_image.tcl > $(ECO_LOG)/image_mux.log 2>&1 \
	    || (tail -20 $(ECO_LOG)/image_mux.log; exit 1)

.PHONY: image-eco
