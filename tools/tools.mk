# ----------------------------------------------------------------------------
# tools.mk  Commands of the synthesis, layout and proof tools
# ----------------------------------------------------------------------------

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
# Placement and repair give the same layout again only at the same thread
# count, so the count is fixed here and not taken from the environment:
# 8 for both levels (the top's own in flow/capbuf.mk)
THREADS   := 8

# ============================================================================
# Layout
# ============================================================================

# ORFS runs each of its steps in the router
ROUTER_EXE := /usr/local/bin/laypnr
ROUTER      = $(ROUTER_EXE) -no_init -threads $(THREADS) -exit
export OPENROAD_EXE := $(ROUTER_EXE)

# ============================================================================
# Synthesis
# ============================================================================

# $(call run_synthesis,REPORTS) runs synth.tcl, which takes DESIGN_NAME,
# SYNTH_SOURCES, SYNTH_PARAMETERS, SYNTH_LIBS (slow corner, macros last),
# SYNTH_SDC, SYNTH_SDC_DIRS (folders that the SDC may source from),
# SYNTH_DONT_USE, SYNTH_NETLIST, SYNTH_REPORTS and SYNTH_STAGES
# from the environment
run_synthesis = NUM_CORES=$(THREADS) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                gatesyn --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl

# $(call synth_area,REPORTS) is the synthesized area in um2, macros included
# and buffers left out, since the floorplan removes them
synth_area = $(shell awk '$$1 == "area" {total = $$2} $$3 ~ /^sg13g2_buf_/ {buffers += $$2} \
             END {if (total) printf "%.1f", total - buffers}' $(1)/results.txt $(1)/cells.txt 2>/dev/null)

# Cells that synthesis must not use: the second-drive flop that the platform
# bars, the clock gate without test enable, latches, three-state drivers,
# scan flops (swapped in after the floorplan) and hold delay cells
SYNTH_DONT_USE = sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlhq_1 \
                 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
                 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdf* sg13g2_dlygate*

# $(call write_reference,TOP,OUTPUT,SOURCES,LIBS,PARAMETERS) gives the RTL as
# a flat reference for the proof, without the scan outputs
write_reference = gatesyn ref --top $(1) $(foreach lib,$(4),--lib $(lib)) \
                  $(foreach parameter,$(5),-G $(parameter)) \
                  --remove-port scan_out --threads $(THREADS) -o $(2) $(3)

# ============================================================================
# Equivalence
# ============================================================================

# $(call write_proof_job,JOB,TOP,REFERENCE,NETLIST,STAGES,CLOCKS,LIBS,RESETS)
# writes the job for a proof of a scan netlist with scan_en and test_mode held
# at 0, starting from the active-low resets. The paths are relative to the
# job's folder, as the prover asks.
define write_proof_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(3)', '$(3).boxes']" \
	  "  - ['$(4)', '$(3).boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(7)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(strip $(6)))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "reset: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(foreach reset,$(8),$(reset)=0))))}" \
	  "reset_cycles: 4" \
	  "hints: ['$(5)']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: proof.json" \
	  "log_file: proof.log" > $(1)
endef
PROVE = eqcheck --config

empty :=
space := $(empty) $(empty)
comma := ,

# ============================================================================
# Project checks
# ============================================================================

# The layout and timing checks of scripts/checks.mk run in the router, which
# times the flat design far faster than the open timer
CHECK_THREADS := 2
CHECK_TOOL     = $(ROUTER_EXE) -no_init -threads $(CHECK_THREADS) -exit
