# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build
LEVELS      := capbuf_port capbuf

.PHONY: help ci lock bench early check-floorplan model signoff clean

help:
	@echo "ci               CI checks: lock, design, bench, partition flow to placement, equivalence, early sign-off"
	@echo "bench            testbench runs and mutants through the sign-off command"
	@echo "model            Murphi models of the release protocol and the merge"
	@echo "signoff          every level from a clean checkout to GDS, then the sign-off command"

# ============================================================================
# Tool and flow fragments
# ============================================================================

include tools/tools.mk
include flow/flow.mk
include flow/capbuf.mk
include tests/formal/formal.mk
include flow/handoff.mk
include model/model.mk
include tools/sim.mk
include tools/select_case.mk
include scripts/checks.mk

# ============================================================================
# Function
# ============================================================================

lock:
	signoff lock

SIGNOFF_JOBS := 6

# Both levels side by side, each with its own folder
bench:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/capbuf_port.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/ci_bench_port > $(BUILD)/signoff_ci_bench_port.out 2>&1 & port=$$!; \
	status=0; \
	signoff run signoff/capbuf.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/ci_bench || status=1; \
	wait $$port || status=1; \
	cat $(BUILD)/signoff_ci_bench_port.out; \
	exit $$status

# ============================================================================
# Project checks
# ============================================================================

# What the sign-off command does not measure, on the routed levels, with
# the reset races and stamp loads on the RTL, the proof of the clock mux and
# the runs that must fail on release 1.1's mux
own-checks: checks sim-scan sim-reset sim-mode-switch sim-capture sim-races sim-stamps bench-sim \
            proof-mux proof-mux-case bench-select-case sim-mode-switch-random-case

.PHONY: own-checks

# ============================================================================
# CI
# ============================================================================

ci:
	scripts/ci_steps.sh
