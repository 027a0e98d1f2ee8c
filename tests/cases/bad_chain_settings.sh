#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

export CHECK_LAYOUT=${CHECK_LAYOUT:-build/flow/place/maluku_fsi.odb}
export CHECK_REPORT=${CHECK_REPORT:-build/flow/place/utilization.txt}
export CHECK_STAGE=${CHECK_STAGE:-place}
work=build/flow/cases
mkdir -p "$work"

bad_copy() {
    local expression=$1 copy=$2
    sed "$expression" flow/scan.tcl > "$copy"
    if cmp -s flow/scan.tcl "$copy"; then
        echo "FAIL '$expression' changes nothing in flow/scan.tcl"
        return 1
    fi
}

# The check must run to its end and fail on each named item.
expect_failure() {
    local copy=$1
    shift
    local log=${copy%.tcl}.txt
    CHECK_SCAN_SCRIPT=$copy openroad -exit -no_init scripts/check_floorplan.tcl > "$log" 2>&1
    local status=$?
    local missing=""
    for item in "$@"; do
        grep -q "^FAIL $item:" "$log" || missing="$missing $item"
    done
    if [ "$status" -ne 0 ] && [ -z "$missing" ] && grep -q "^FLOORPLAN CHECK FAILED: " "$log"; then
        echo "PASS $copy fails on $*"
        return 0
    fi
    echo "FAIL $copy: exit $status, no failure on${missing:- the whole check}"
    grep -E "^(PASS|FAIL|FLOORPLAN)" "$log"
    return 1
}

status=0

# PLAN
# Three lane chains and four trk chains.
bad_copy 's/^set chain_plan {front 2 buf 1 lane 4 trk 3 adc 1 fab 1}$/set chain_plan {front 2 buf 1 lane 3 trk 4 adc 1 fab 1}/' \
    "$work/scan_plan_swapped.tcl" && expect_failure "$work/scan_plan_swapped.tcl" chain_plan || status=1

# CLOCK GROUPS
# The trk gate's flops in the lane group, so lane chains span two regions and
# the trk chains are empty.
bad_copy 's/^  clock_trk trk$/  clock_trk lane/' \
    "$work/scan_region_swapped.tcl" && expect_failure "$work/scan_region_swapped.tcl" chain_clocks chain_lengths || status=1

# No group for clk_fab, so its flops belong to no chain.
bad_copy '/^  clk_fab fab$/d' \
    "$work/scan_fab_missing.tcl" && expect_failure "$work/scan_fab_missing.tcl" chain_flops || status=1

exit $status
