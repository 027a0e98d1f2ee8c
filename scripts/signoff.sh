#!/usr/bin/env bash
# Rebuilds every result from the committed files and runs sign-off and the
# project's own checks on the final layout. Takes hours; not part of CI.
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/signoff_run.txt
mkdir -p build
start=$SECONDS

step() {
    local name=$1
    shift
    local begin=$SECONDS
    if "$@" > "build/signoff_$name.log" 2>&1; then
        echo "$name: pass ($((SECONDS - begin)) s)" | tee -a "$log"
    else
        echo "$name: FAIL ($((SECONDS - begin)) s), see build/signoff_$name.log" | tee -a "$log"
    fi
    tail -3 "build/signoff_$name.log"
}

{
    echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . ':!build' || echo ' (with local changes)')"
    echo "started $(date -u '+%Y-%m-%d %H:%M') UTC on $(nproc) cores; flow stages on 8 threads, routing on 12"
} > "$log"

# LAYOUT
step flow make final

# VIEWS
step views make views

# SIGN-OFF
# The sign-off command runs on eight cores beside the own checks, which use one
# or two at a time.
step signoff signoff run signoff/maluku_fsi.toml -j 8 &
signoff_job=$!

# OWN CHECKS
step floorplan make check-floorplan
step floorplan_final env CHECK_LAYOUT=build/flow/final/maluku_fsi.odb CHECK_REPORT=build/flow/final/utilization.txt \
    CHECK_STAGE=final openroad -exit -no_init scripts/check_floorplan.tcl
step floorplan_bad_input make check-floorplan-cases
step floorplan_final_bad_input make check-floorplan-final-cases
step floorplan_final_chains_bad_input make check-floorplan-final-chain-cases
step floorplan_final_spares_bad_input make check-floorplan-spare-cases
step sram_pins make check-sram-pins
step sram_pins_final make check-sram-pins-final
step sram_pins_bad_input make check-sram-pins-cases
step clock_report make clock-report
step clock_report_ff make clock-report-ff
step clock_report_bad_input make clock-report-cases
step shift make shift-sim
step shift_bad_input make shift-sim-cases
step four_state make four-state
step four_state_bad_input make four-state-cases
step fab_reset_gate make fab-reset-gate
step fab_reset_gate_bad_input make fab-reset-gate-cases
step idle_power make idle-power
step idle_power_bad_input make idle-power-cases
step trunk_report make trunk-report
step trunk_report_bad_input make trunk-report-cases
step views_bad_input make views-cases
wait $signoff_job

# The region clock case takes its cell models from the sign-off run's bench.
step region_clock_bad_input make region-clock-cases

failed=$(grep ': FAIL' "$log" | cut -d: -f1 | tr '\n' ' ')
echo "finished after $(((SECONDS - start) / 60)) minutes; failed: ${failed:-none}" | tee -a "$log"
[ -z "$failed" ]
