#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

signoff_step() {
    local out=$1
    shift
    signoff run signoff/maluku_fsi.toml "$@" -j 8 --out "$out" | tail -40
}

# MODEL AND CASES
step model-cases python3 model/generate.py --check
step model-unit python3 model/test_model.py

# FUNCTION
step signoff-function signoff_step build/signoff-ci --only lock,design,bench,coverage,mutants

step four-state make four-state
step four-state-bad-input make four-state-cases
step fab-reset-gate make fab-reset-gate
step fab-reset-gate-bad-input make fab-reset-gate-cases
step region-clock-bad-input env TB_MODELS=build/signoff-ci/bench/models.sv make region-clock-cases

# FLOW THROUGH GLOBAL PLACEMENT
step global-placement make gpl
step floorplan-check make check-floorplan FLOORPLAN_STAGE=gpl
step floorplan-check-bad-input make check-floorplan-cases FLOORPLAN_STAGE=gpl
step floorplan-check-bad-chains make check-floorplan-chain-cases FLOORPLAN_STAGE=gpl
step signoff-early make signoff-early

echo "ci:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
