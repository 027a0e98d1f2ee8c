#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# rst_core_n held high from the start must leave an output unknown
output=$(scripts/four_state_sim.sh -DNO_CORE_RESET)
status=$?
printf '%s\n' "$output"

verdict=$(printf '%s\n' "$output" | tail -1)
count=$(printf '%s\n' "$output" | sed -n 's/^FIGURE four_state_unknown_outputs \([0-9][0-9]*\)$/\1/p')
named=$(printf '%s\n' "$output" | grep -cE '^FAILURE .* bit [0-9]+ is [xz]')

if [ $status -ne 0 ] && [[ $verdict == "four_state_sim: FAIL "* ]] && [ "${count:-0}" -gt 0 ] && [ "$named" -gt 0 ]; then
    echo "four_state_no_reset: pass, the simulation failed without rst_core_n"
    exit 0
fi
echo "four_state_no_reset: FAIL, the simulation did not report an unknown output without rst_core_n (exit $status)"
exit 1
