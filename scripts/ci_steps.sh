#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh  CI checks in order, with a closing count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

# Run one make target, keep its log, count the result
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# ============================================================================
# Steps
# ============================================================================

step lock            make lock
step bench           make bench
step flow-port       make place-port
step check-floorplan make check-floorplan-port
step equiv-port      make equiv-port
step early-port      make early-port
step abstract-port   make abstract-port
step early-top       make early-top

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
