# ----------------------------------------------------------------------------
# formal.mk  Formal proof of the core clock mux
# ----------------------------------------------------------------------------

FORMAL_DIR    := $(BUILD_DIR)/formal
FORMAL_TESTS  := $(PROJECT_DIR)/tests/formal
FORMAL_RESULT := python3 $(FORMAL_TESTS)/proof_results.py

# Properties that each run must report
FORMAL_TASKS  := free fixed tight
FORMAL_free   := exclusive fast_edge slow_edge
FORMAL_fixed  := to_slow to_fast start_fast first_fast first_slow first_other
FORMAL_tight  := to_slow_stale to_slow_reset to_fast_slow to_fast_fast start_fast_slow start_fast_fast

# Release 1.1's mux has no token, so its trace shows the first enable stage
FORMAL_CASE_SIGNALS := ref_fast_clk ref_slow_clk core_clk_sel core_rst_n \
                       u_probe.u_mux.fast_meta u_probe.u_mux.slow_meta fast_enable slow_enable

# $(call formal_run,RTL,TASK) runs one task on the mux sources in RTL. The
# run's own results decide, so the exit code of the run is not used, and the
# old results go first so that a run that stops early leaves none.
define formal_run
rm -rf $(FORMAL_DIR)/clock_mux_$(2) && cd $(FORMAL_TESTS) && \
    MUX_RTL=$(1) sby -f -d $(FORMAL_DIR)/clock_mux_$(2) clock_mux.sby $(2) > $(FORMAL_DIR)/clock_mux_$(2).log 2>&1
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: proof-mux proof-mux-case

# The three runs take one thread each
proof-mux: $(PROJECT_DIR)/rtl/top/capbuf_clock_mux.sv
	@mkdir -p $(FORMAL_DIR)
	@for task in $(FORMAL_TASKS); do \
	    ( $(call formal_run,$(PROJECT_DIR)/rtl,$$task) ) & \
	done; wait
	@status=0; \
	$(foreach task,$(FORMAL_TASKS),$(FORMAL_RESULT) $(FORMAL_DIR)/clock_mux_$(task) $(FORMAL_$(task)) || status=1;) \
	exit $$status

# Release 1.1's mux must fail the exclusive enables with a trace. It is
# read from a copy of the sources with that mux in place of the current one.
FORMAL_CASE_RTL := $(FORMAL_DIR)/release_1_1

proof-mux-case: $(PROJECT_DIR)/tests/cases/capbuf_clock_mux_release_1_1.sv
	@rm -rf $(FORMAL_CASE_RTL)
	@mkdir -p $(FORMAL_CASE_RTL)/lib $(FORMAL_CASE_RTL)/top
	@cp $(PROJECT_DIR)/rtl/lib/capbuf_clock_test_mux.sv $(PROJECT_DIR)/rtl/lib/capbuf_reset_sync.sv $(FORMAL_CASE_RTL)/lib/
	@cp $< $(FORMAL_CASE_RTL)/top/capbuf_clock_mux.sv
	@$(call formal_run,$(FORMAL_CASE_RTL),case) || true
	@$(FORMAL_RESULT) $(FORMAL_DIR)/clock_mux_case exclusive --expect FAIL --signals $(FORMAL_CASE_SIGNALS)
