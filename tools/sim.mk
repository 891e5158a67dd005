# ----------------------------------------------------------------------------
# sim.mk  Netlist simulations, reset races and the four-state testbench
# ----------------------------------------------------------------------------

SIM_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_DIR     := $(SIM_PROJECT)/build/sim
SIM_THREADS ?= 2
SIM_SEED    ?= 1

# The design file whose sources the RTL runs take
SIM_DESIGN  ?= $(SIM_PROJECT)/design.json

# ============================================================================
# Netlists
# ============================================================================

# The routed netlists replace the placed ones once they exist
PORT_SIM_NETLIST ?= $(SIM_PROJECT)/build/capbuf_port/place/capbuf_port.v
TOP_SIM_NETLIST  ?= $(SIM_PROJECT)/build/capbuf/place/capbuf.v
PORT_STITCH_LOG  ?= $(SIM_PROJECT)/build/capbuf_port/logs/3_global_place.log
TOP_STITCH_LOG   ?= $(SIM_PROJECT)/build/capbuf/logs/3_global_place.log

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELLS   := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The netlists are copied first, since the layout runs rewrite them in place
SIM_PORT := $(SIM_DIR)/netlist/capbuf_port.v
SIM_TOP  := $(SIM_DIR)/netlist/capbuf.v

# ============================================================================
# Simulator
# ============================================================================

# Zero-delay cells from an unknown start, SRAMs as behavioural models.
# $(call simulate,TOP,LOG,ARGUMENTS) runs one bench and keeps its log.
SIMULATE = poppy sim -nospecify +define+FUNCTIONAL --threads $(SIM_THREADS) \
           --build-threads $(SIM_THREADS) --seed $(SIM_SEED)
# A run passes with exit code 0 and its closing line, so that a bench that
# stops early never counts.
simulate = cd $(SIM_PROJECT) && status=0; \
           $(SIMULATE) --top $(1) $(SIM_CELLS) $(3) > $(2) 2>&1 || status=$$?; \
           grep -iE '^(result|figure)|error' $(2) | head -60 || true; \
           if [ $$status -ne 0 ]; then echo "FAIL $(1), see $(2)"; exit 1; fi; \
           if ! grep -q '^RESULT end of run' $(2); then echo "FAIL $(1) ended early, see $(2)"; exit 1; fi; \
           echo "PASS $(1)"

# $(call expect_failure,TOP,LOG,ARGUMENTS,MESSAGE) passes only when the bench
# fails with MESSAGE, which shows that the check sees the bad input
expect_failure = cd $(SIM_PROJECT) && status=0; \
                 $(SIMULATE) --top $(1) $(SIM_CELLS) $(3) > $(2) 2>&1 || status=$$?; \
                 grep -iE '^(result|figure)|error' $(2) | head -20 || true; \
                 if [ $$status -eq 0 ]; then echo "FAIL $(1) passed on a bad input, see $(2)"; exit 1; fi; \
                 if ! grep -qE '$(4)' $(2); then echo "FAIL $(1) failed without '$(4)', see $(2)"; exit 1; fi; \
                 echo "PASS $(1) failed as expected on the bad input"

.PHONY: FORCE sim-scan sim-reset sim-mode-switch sim-cases sim-scan-case sim-reset-case \
        sim-mode-switch-case sim-mode-switch-reset-case

# Copied again whenever the source differs, also after a change of variable
$(SIM_PORT): $(PORT_SIM_NETLIST) FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(SIM_TOP): $(TOP_SIM_NETLIST) FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

FORCE:

# ============================================================================
# Scan shift
# ============================================================================

SCAN_PORT_FILES = $(SIM_PORT) -f tests/scan/scan_port.f -f $(SIM_DIR)/scan/port_lengths.f
SCAN_TOP_FILES  = $(SIM_PORT) $(SIM_TOP) -f tests/scan/scan_top.f -f $(SIM_DIR)/scan/top_lengths.f

$(SIM_DIR)/scan/port_lengths.f $(SIM_DIR)/scan/top_lengths.f &: $(SIM_PORT) $(SIM_TOP) \
        $(PORT_STITCH_LOG) $(TOP_STITCH_LOG) tests/scan/chain_lengths.py
	mkdir -p $(@D)
	python3 tests/scan/chain_lengths.py --port-log $(PORT_STITCH_LOG) --port-netlist $(SIM_PORT) \
	    --output $(SIM_DIR)/scan/port_lengths.f
	python3 tests/scan/chain_lengths.py --port-log $(PORT_STITCH_LOG) --port-netlist $(SIM_PORT) \
	    --top-log $(TOP_STITCH_LOG) --top-netlist $(SIM_TOP) --output $(SIM_DIR)/scan/top_lengths.f

sim-scan: $(SIM_DIR)/scan/port_lengths.f $(SIM_DIR)/scan/top_lengths.f
	$(call simulate,scan_port_tb,$(SIM_DIR)/scan/port.log,$(SCAN_PORT_FILES))
	$(call simulate,scan_top_tb,$(SIM_DIR)/scan/top.log,$(SCAN_TOP_FILES))

# One scan connection cut in the middle of partition chain 2
SCAN_CUT_FILES = $(SIM_DIR)/cases/capbuf_port_scan_cut.v -f tests/scan/scan_port.f \
                 -f $(SIM_DIR)/scan/port_lengths.f

sim-scan-case: $(SIM_DIR)/scan/port_lengths.f
	mkdir -p $(SIM_DIR)/cases
	python3 tests/cases/cut_pin.py --netlist $(SIM_PORT) --port 'scan_out[2]' --back 400 \
	    --pin SCD --output $(SIM_DIR)/cases/capbuf_port_scan_cut.v
	$(call expect_failure,scan_port_tb,$(SIM_DIR)/cases/scan_cut.log,$(SCAN_CUT_FILES),capbuf_port chain 2 length [0-9]+: [0-9]+ wrong bits)

# ============================================================================
# Reset
# ============================================================================

RESET_PORT_FILES = $(SIM_PORT) -f tests/reset/reset_port.f
RESET_FILES      = $(SIM_PORT) $(SIM_TOP) -f tests/reset/reset.f

sim-reset: $(SIM_PORT) $(SIM_TOP)
	mkdir -p $(SIM_DIR)/reset
	$(call simulate,reset_port_tb,$(SIM_DIR)/reset/port.log,$(RESET_PORT_FILES))
	$(call simulate,reset_tb,$(SIM_DIR)/reset/top.log,$(RESET_FILES))

RESET_PORT_CUT_FILES = $(SIM_DIR)/cases/capbuf_port_reset_cut.v -f tests/reset/reset_port.f
RESET_CUT_FILES      = $(SIM_PORT) $(SIM_DIR)/cases/capbuf_reset_cut.v -f tests/reset/reset.f

# The flops behind cfg_done of the partition and m_axis_tvalid of the top lose
# their resets. A flop whose input stays 0 through the reset comes out known
# all the same, which is why these two are cut and not head_valid or live.
sim-reset-case: $(SIM_PORT) $(SIM_TOP)
	mkdir -p $(SIM_DIR)/cases
	python3 tests/cases/cut_pin.py --netlist $(SIM_PORT) --port cfg_done --pin RESET_B \
	    --output $(SIM_DIR)/cases/capbuf_port_reset_cut.v
	$(call expect_failure,reset_port_tb,$(SIM_DIR)/cases/reset_port_cut.log,$(RESET_PORT_CUT_FILES),cfg_done unknown)
	python3 tests/cases/cut_pin.py --netlist $(SIM_TOP) --port m_axis_tvalid --pin RESET_B \
	    --output $(SIM_DIR)/cases/capbuf_reset_cut.v
	$(call expect_failure,reset_tb,$(SIM_DIR)/cases/reset_cut.log,$(RESET_CUT_FILES),m_axis_tvalid unknown)

# ============================================================================
# Mode switch
# ============================================================================

MODE_SWITCH_FILES  = $(SIM_PORT) $(SIM_TOP) -f tests/mode_switch/mode_switch.f
MODE_SWITCH_RANDOM = $(SIM_PORT) $(SIM_TOP) -f tests/mode_switch/mode_switch_random.f

# Ten switches each way, then random select changes. The second run goes
# ahead when the first fails, so that both logs are written.
sim-mode-switch: $(SIM_PORT) $(SIM_TOP)
	mkdir -p $(SIM_DIR)/mode_switch
	failed=0; \
	($(call simulate,mode_switch_tb,$(SIM_DIR)/mode_switch/mode_switch.log,$(MODE_SWITCH_FILES))) || failed=1; \
	($(call simulate,mode_switch_tb,$(SIM_DIR)/mode_switch/random_select.log,$(MODE_SWITCH_RANDOM))) || failed=1; \
	exit $$failed

MODE_SWITCH_SHORT = $(MODE_SWITCH_FILES) -f tests/cases/mode_switch_short_phase.f

# ref_fast at 8.6 ns has phases of 4.30 ns
sim-mode-switch-case: $(SIM_PORT) $(SIM_TOP)
	mkdir -p $(SIM_DIR)/cases
	$(call expect_failure,mode_switch_tb,$(SIM_DIR)/cases/mode_switch_short.log,$(MODE_SWITCH_SHORT),phase of 4.30 ns)

MODE_SWITCH_ENABLE_RESET = $(MODE_SWITCH_FILES) -f tests/cases/mode_switch_enable_reset.f

# The mux enables are forced low for as long as core_rst_n is low, which
# cuts the high phase that a core reset meets
sim-mode-switch-reset-case: $(SIM_PORT) $(SIM_TOP)
	mkdir -p $(SIM_DIR)/cases
	$(call expect_failure,mode_switch_tb,$(SIM_DIR)/cases/mode_switch_enable_reset.log,$(MODE_SWITCH_ENABLE_RESET),core root high phase of [0-9.]+ ns ending)

# The random run fails on a top with release 1.1's mux, which raises both
# enables when core_clk_sel returns in the middle of a hand-over, and on the
# current top when core_clk_sel reaches the mux 300 ns late. The old mux's
# top is synthesized only, beside the routed partition.
MODE_SWITCH_OLD_DIR     := $(SIM_DIR)/cases/release_1_1
MODE_SWITCH_OLD_NETLIST := $(MODE_SWITCH_OLD_DIR)/capbuf.v
MODE_SWITCH_OLD_RTL      = $(filter-out %/capbuf_clock_mux.sv,$(TOP_RTL)) \
                           $(SIM_PROJECT)/tests/cases/capbuf_clock_mux_release_1_1.sv
MODE_SWITCH_OLD          = $(SIM_PORT) $(MODE_SWITCH_OLD_NETLIST) -f tests/mode_switch/mode_switch_random.f
MODE_SWITCH_LATE         = $(MODE_SWITCH_RANDOM) -f tests/cases/mode_switch_select_delay.f

$(MODE_SWITCH_OLD_NETLIST): $(MODE_SWITCH_OLD_RTL) $(TOP_SDC) $(TOP_SDC_SOURCES) $(TOOLS_DIR)/synth.tcl \
        $(PORT_VIEWS)/capbuf_port_slow.lib
	rm -rf $(MODE_SWITCH_OLD_DIR)
	mkdir -p $(MODE_SWITCH_OLD_DIR)/reports
	DESIGN_NAME=capbuf SYNTH_SOURCES="$(MODE_SWITCH_OLD_RTL)" SYNTH_PARAMETERS="$(TOP_PARAMS)" \
	SYNTH_LIBS="$(TOP_LIBS)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIRS="$(SDC_DIRS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(MODE_SWITCH_OLD_DIR)/reports SYNTH_STAGES=$(MODE_SWITCH_OLD_DIR)/stages \
	$(call run_synthesis,$(MODE_SWITCH_OLD_DIR)/reports) > $(MODE_SWITCH_OLD_DIR)/synth.log 2>&1 \
	    || (tail -20 $(MODE_SWITCH_OLD_DIR)/synth.log; exit 1)
	mv $@.tmp $@

.PHONY: sim-mode-switch-random-case

sim-mode-switch-random-case: $(SIM_PORT) $(SIM_TOP) $(MODE_SWITCH_OLD_NETLIST)
	mkdir -p $(SIM_DIR)/cases
	$(call expect_failure,mode_switch_tb,$(SIM_DIR)/cases/mode_switch_random.log,$(MODE_SWITCH_OLD),u_clock_mux.fast_enable and u_clock_mux.slow_enable high together)
	$(call expect_failure,mode_switch_tb,$(SIM_DIR)/cases/mode_switch_select_delay.log,$(MODE_SWITCH_LATE),core root not settled on ref_(fast|slow))

sim-cases: sim-scan-case sim-reset-case sim-mode-switch-case sim-mode-switch-reset-case \
           sim-mode-switch-random-case sim-capture-case

# ============================================================================
# Capture cycle
# ============================================================================

CAPTURE_DIR  := $(SIM_DIR)/capture
CAPTURE_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SIM_DESIGN)'))['files']))")
CAPTURE_PORT := $(CAPTURE_DIR)/port
CAPTURE_TOP  := $(CAPTURE_DIR)/top
CAPTURE_CUT  := $(CAPTURE_DIR)/cut

# $(call capture_reference,DIR,TESTBENCH) gives the files of the run on the
# RTL, $(call capture_netlist,DIR,TESTBENCH,NETLISTS) those of the netlist run
capture_reference = --timescale 1ns/1ps $(CAPTURE_RTL) +define+CAPTURE_REFERENCE \
                    tests/capture/capture_reference.sv tests/capture/$(2).sv -f $(1)/capture.f
capture_netlist   = $(3) tests/capture/capture_scan.sv tests/capture/$(2).sv -f $(1)/capture.f

.PHONY: sim-capture sim-capture-case

$(CAPTURE_PORT)/capture.f: $(SIM_PORT) $(PORT_STITCH_LOG) tests/capture/capture_cells.py tests/scan/chain_lengths.py
	python3 tests/capture/capture_cells.py --netlist $(SIM_PORT) --top capbuf_port \
	    --port-log $(PORT_STITCH_LOG) --clock-root scan_clk --clock-root core_clk \
	    --scope capture_port_tb.dut --output $(@D)

$(CAPTURE_TOP)/capture.f: $(SIM_PORT) $(SIM_TOP) $(PORT_STITCH_LOG) $(TOP_STITCH_LOG) \
        tests/capture/capture_cells.py tests/scan/chain_lengths.py
	python3 tests/capture/capture_cells.py --netlist $(SIM_PORT) --netlist $(SIM_TOP) \
	    --top capbuf --port-log $(PORT_STITCH_LOG) --top-log $(TOP_STITCH_LOG) --clock-root scan_clk \
	    --scope capture_top_tb.dut --output $(@D)

sim-capture: $(CAPTURE_PORT)/capture.f $(CAPTURE_TOP)/capture.f
	$(call simulate,capture_port_tb,$(CAPTURE_PORT)/reference.log,$(call capture_reference,$(CAPTURE_PORT),capture_port_tb))
	$(call simulate,capture_port_tb,$(CAPTURE_PORT)/netlist.log,$(call capture_netlist,$(CAPTURE_PORT),capture_port_tb,$(SIM_PORT)))
	$(call simulate,capture_top_tb,$(CAPTURE_TOP)/reference.log,$(call capture_reference,$(CAPTURE_TOP),capture_top_tb))
	$(call simulate,capture_top_tb,$(CAPTURE_TOP)/netlist.log,$(call capture_netlist,$(CAPTURE_TOP),capture_top_tb,$(SIM_PORT) $(SIM_TOP)))

# The D pin of the register behind cfg_done is left open, so the partition
# captures an unknown there in every pattern
sim-capture-case: $(SIM_PORT) $(PORT_STITCH_LOG)
	mkdir -p $(CAPTURE_CUT)
	python3 tests/cases/cut_pin.py --netlist $(SIM_PORT) --port cfg_done --pin D \
	    --output $(CAPTURE_CUT)/capbuf_port_capture_cut.v
	python3 tests/capture/capture_cells.py --netlist $(CAPTURE_CUT)/capbuf_port_capture_cut.v \
	    --top capbuf_port --port-log $(PORT_STITCH_LOG) --clock-root scan_clk --clock-root core_clk \
	    --scope capture_port_tb.dut --output $(CAPTURE_CUT)
	$(call simulate,capture_port_tb,$(CAPTURE_CUT)/reference.log,$(call capture_reference,$(CAPTURE_CUT),capture_port_tb))
	$(call expect_failure,capture_port_tb,$(CAPTURE_CUT)/netlist.log,$(call capture_netlist,$(CAPTURE_CUT),capture_port_tb,$(CAPTURE_CUT)/capbuf_port_capture_cut.v),capbuf_port pattern [a-z0-9]+: u_regs.cfg_done.* captured x)

# ============================================================================
# Reset races
# ============================================================================

# On the RTL, with single nets of the design delayed by the bench, so that the
# two clears of one reset fall on either side of a clock edge
RACES_FILES = --timescale 1ns/1ps $(CAPTURE_RTL) -f tests/races/races.f

.PHONY: sim-races

sim-races:
	mkdir -p $(SIM_DIR)/races
	$(call simulate,races_tb,$(SIM_DIR)/races/races.log,$(RACES_FILES))

# ============================================================================
# Testbench in four states
# ============================================================================

# The project's testbench, each run of design.json in turn, in the four-state
# simulator beside the two-state runs of sign-off. A run passes with exit code
# 0 and BENCH PASS as its last line.
# The bench runs on the project's SRAM models, as sign-off takes them from
# the top's configuration. The netlist simulations keep the kit's.
BENCH_MODELS = $(shell python3 -c "import tomllib; d = tomllib.load(open('$(SIM_PROJECT)/signoff/capbuf.toml', 'rb')); print(' '.join(dict.fromkeys(f for m in d.get('macro', []) for f in m.get('model', []))))")
BENCH_CELLS  = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(BENCH_MODELS)
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('$(SIM_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS  = $(shell python3 -c "import json; d = json.load(open('$(SIM_DESIGN)')); print(' '.join(r.split()[0].split('=')[1] for r in d['bench']['plusargs']))")

bench-sim:
	@mkdir -p $(SIM_DIR)/bench
	@cd $(SIM_PROJECT) && failed=0; \
	for run in $(BENCH_RUNS); do \
	    arguments=$$(python3 -c "import json; d = json.load(open('$(SIM_DESIGN)')); print([r for r in d['bench']['plusargs'] if r.split()[0] == '+test=$$run'][0])" | sed 's/+verilator[^ ]*//g'); \
	    log=$(SIM_DIR)/bench/$$run.log; status=0; \
	    $(SIMULATE) --top capbuf_tb --timescale 1ns/1ps $(BENCH_CELLS) $(BENCH_FILES) $$arguments +period_ns=8.695 > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && grep -v '^ *$$' $$log | grep -v '^\[' | tail -n 1 | grep -q 'BENCH PASS'; then \
	        echo "PASS bench $$run"; \
	    else \
	        echo "FAIL bench $$run, see $$log"; failed=1; \
	    fi; \
	done; \
	exit $$failed

.PHONY: bench-sim

# ============================================================================
# Stamp loads
# ============================================================================

# Testbench runs at gigabit and fast-Ethernet speed with a checker bound into
# each partition, which fails when the head or next register loads stamp
# bits of an incomplete entry that the receive side changed in that core
# cycle. A run passes with exit code 0, BENCH PASS and the checker's count
# line from each of the four partitions with no changed stamp.
STAMPS_RUNS  := workload fast
STAMPS_FILES  = --timescale 1ns/1ps $(BENCH_CELLS) $(BENCH_FILES) -f tests/stamps/stamps.f

.PHONY: sim-stamps

sim-stamps:
	@mkdir -p $(SIM_DIR)/stamps
	@cd $(SIM_PROJECT) && failed=0; \
	for run in $(STAMPS_RUNS); do \
	    arguments=$$(python3 -c "import json; d = json.load(open('$(SIM_DESIGN)')); print([r for r in d['bench']['plusargs'] if r.split()[0] == '+test=$$run'][0])" | sed 's/+verilator[^ ]*//g'); \
	    log=$(SIM_DIR)/stamps/$$run.log; status=0; \
	    $(SIMULATE) --top capbuf_tb $(STAMPS_FILES) $$arguments +period_ns=8.695 > $$log 2>&1 || status=$$?; \
	    grep '^STAMPS' $$log || true; \
	    grep -m 5 '^ERROR' $$log || true; \
	    counted=$$(grep -cE '^STAMPS .*: [0-9]+ head and [0-9]+ next loads of incomplete entries, 0 with a changed stamp$$' $$log || true); \
	    if [ $$status -ne 0 ]; then \
	        echo "FAIL stamps $$run, see $$log"; failed=1; \
	    elif ! grep -qx 'BENCH PASS' $$log; then \
	        echo "FAIL stamps $$run ended without BENCH PASS, see $$log"; failed=1; \
	    elif [ "$$counted" -ne 4 ]; then \
	        echo "FAIL stamps $$run: $$counted of 4 partitions reported, see $$log"; failed=1; \
	    else \
	        echo "PASS stamps $$run"; \
	    fi; \
	done; \
	exit $$failed
