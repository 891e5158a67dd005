# ----------------------------------------------------------------------------
# select_case.mk  Clock-select testbench run on the release 1.1 mux
# ----------------------------------------------------------------------------

ifndef SIMULATE
$(error tools/select_case.mk must be included after tools/sim.mk)
endif

SELECT_CASE_DIR     := $(SIM_DIR)/select_case
SELECT_CASE_MUX     := $(PROJECT_DIR)/tests/cases/capbuf_clock_mux_release_1_1.sv
SELECT_CASE_LOG     := $(SELECT_CASE_DIR)/select.log
SELECT_CASE_MESSAGE := short phase on m_axis_aclk

# Paths in the design files are relative to the project root
SELECT_CASE_PATH = $(patsubst $(PROJECT_DIR)/%,%,$(SELECT_CASE_DIR))

# ============================================================================
# Sources with the release 1.1 mux
# ============================================================================

$(SELECT_CASE_DIR)/design.json: $(PROJECT_DIR)/design.json $(SELECT_CASE_MUX) \
        $(shell find $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb -type f)
	rm -rf $(SELECT_CASE_DIR)
	mkdir -p $(SELECT_CASE_DIR)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(SELECT_CASE_DIR)/
	cp $(SELECT_CASE_MUX) $(SELECT_CASE_DIR)/rtl/top/capbuf_clock_mux.sv
	sed -E 's#"((rtl|tb)/[^"]*)"#"$(SELECT_CASE_PATH)/\1"#g' $(PROJECT_DIR)/design.json > $@.tmp
	mv $@.tmp $@

# ============================================================================
# Select run
# ============================================================================

# The release 1.1 mux needs the select to hold 200 ns after each change, so
# the select run must fail on it with a short phase of the core clock. The
# run's arguments and the fast reference period come from the design file,
# as in sign-off. A BENCH FAIL leaves the exit code at 0, so the log decides.
SELECT_CASE_QUERY = import json; d = json.load(open('$(SELECT_CASE_DIR)/design.json'))
SELECT_CASE_ARGS  = $(SELECT_CASE_QUERY); \
                    print(' '.join(d['files'] + d['bench']['files'])); \
                    print([r for r in d['bench']['plusargs'] if r.split()[0] == '+test=select'][0]); \
                    print(d['clocks'][0]['period_ns'])

bench-select-case: $(SELECT_CASE_DIR)/design.json
	@cd $(PROJECT_DIR) && status=0; \
	query=$$(python3 -c "$(SELECT_CASE_ARGS)"); \
	files=$$(echo "$$query" | sed -n 1p); \
	arguments=$$(echo "$$query" | sed -n 2p | sed 's/+verilator[^ ]*//g'); \
	period=$$(echo "$$query" | sed -n 3p); \
	echo "select run on the release 1.1 mux: $$arguments +period_ns=$$period"; \
	$(SIMULATE) --top capbuf_tb --timescale 1ns/1ps $(BENCH_CELLS) $$files $$arguments \
	    +period_ns=$$period > $(SELECT_CASE_LOG) 2>&1 || status=$$?; \
	grep -E 'ERROR|BENCH|select:' $(SELECT_CASE_LOG) | head -8 || true; \
	last=$$(grep -v '^ *$$' $(SELECT_CASE_LOG) | grep -v '^\[' | grep -v '^poppy' | tail -n 1 || true); \
	if [ $$status -eq 0 ] && echo "$$last" | grep -q 'BENCH PASS'; then \
	    echo "FAIL select run passed on the release 1.1 mux, see $(SELECT_CASE_LOG)"; exit 1; \
	fi; \
	if ! grep -q '$(SELECT_CASE_MESSAGE)' $(SELECT_CASE_LOG); then \
	    echo "FAIL select run failed without '$(SELECT_CASE_MESSAGE)', see $(SELECT_CASE_LOG)"; exit 1; \
	fi; \
	echo "PASS select run failed as expected on the release 1.1 mux"

.PHONY: bench-select-case
