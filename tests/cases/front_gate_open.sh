#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# OPEN FRONT GATE
# A copy of the RTL whose front gate takes a constant 1 for its enable. The workload
# run must fail on the front region's idle clock edges and on nothing else.
work=build/cases/front_gate_open
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
awk '
    /clock_gate u_cg_front/ { inside = 1 }
    inside && /\.enable *\(enable_front_q\)/ { sub(/\(enable_front_q\)/, "(1'"'"'b1)"); edits++; inside = 0 }
    { print }
    END { if (edits != 1) exit 1 }
' rtl/clock_control.sv > "$work/rtl/clock_control.sv" \
    || { echo "enable of u_cg_front not found exactly once in rtl/clock_control.sv"; exit 1; }

# WORKLOAD RUN
TB_TOP=region_clock_tb TB_BUILD=$work/bench TB_RTL=$work/rtl tb/run.sh workload
log=$work/bench/logs/workload.log
[ -s "$log" ] || { echo "FRONT GATE OPEN FAIL: no log from the workload run"; exit 1; }
errors=$(grep -c '^ERROR' "$log" || true)
if grep -q '^BENCH FAIL' "$log" && [ "$errors" -eq 1 ] \
    && grep -qE '^ERROR .*[0-9]+ front clock edges in the idle window' "$log"; then
    grep -E '^ERROR|^idle window' "$log"
    echo "FRONT GATE OPEN PASS: the workload run fails on the front region's idle edges alone"
    exit 0
fi
grep -E '^ERROR|^BENCH|^idle window' "$log" | head -5 || true
echo "FRONT GATE OPEN FAIL: the workload run did not fail on the front region's idle edges alone"
exit 1
