#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/flow/cases
mkdir -p "$work"
openroad -exit -no_init tests/cases/broken_chains.tcl > "$work/broken_chains.log" 2>&1 \
    || { tail -5 "$work/broken_chains.log"; echo "FAIL tests/cases/broken_chains.tcl did not write its layouts"; exit 1; }

# The check must run to its end and fail on each named item.
expect_failure() {
    local layout=$1
    shift
    local log=${layout%.odb}.txt
    CHECK_LAYOUT=$layout CHECK_REPORT=build/flow/final/utilization.txt CHECK_STAGE=final \
        openroad -exit -no_init scripts/check_floorplan.tcl > "$log" 2>&1
    local status=$?
    local missing=""
    for item in "$@"; do
        grep -q "^FAIL $item:" "$log" || missing="$missing $item"
    done
    if [ "$status" -ne 0 ] && [ -z "$missing" ] && grep -q "^FLOORPLAN CHECK FAILED: " "$log"; then
        echo "PASS $layout fails on $*"
        return 0
    fi
    echo "FAIL $layout: exit $status, no failure on${missing:- the whole check}"
    grep -E "^(PASS|FAIL|FLOORPLAN)" "$log"
    return 1
}

status=0
expect_failure "$work/cut_chain.odb" scan_ports chain_lengths chain_flops || status=1
expect_failure "$work/merged_chains.odb" scan_ports chain_lengths chain_clocks || status=1
exit $status
