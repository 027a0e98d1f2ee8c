#!/usr/bin/env bash
# The trunk report of a clock report that lacks one region's skew must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

case_dir=build/cases/trunk_report
mkdir -p "$case_dir"
grep -v '^FIGURE clock_trk_skew_ns ' build/clock_report/clock_report.txt > "$case_dir/clock_report.txt" || exit 1
if TRUNK_CLOCK="$case_dir/clock_report.txt" TRUNK_OUT="$case_dir/trunk_report.rst" scripts/trunk_report.py; then
    echo "the trunk report passed without clock_trk_skew_ns"
    exit 1
fi
echo "the trunk report failed as it must"
