#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# SWAPPED WINDOWS
# The last workload run of scripts/idle_power.sh is handed back with its load and idle
# windows swapped. The idle figure then far exceeds the load figure, and the script must
# fail on the 15% check and on nothing else. Arguments go to scripts/idle_power.sh.
good=${IDLE_OUT:-build/idle_power}/run
bad=build/idle_power/swapped
for file in bench.log load.vcd idle.vcd netlist.txt; do
    if [ ! -s "$good/$file" ]; then
        echo "no $good/$file: run scripts/idle_power.sh first"
        exit 1
    fi
done

rm -rf "$bad" "$bad.out"
mkdir -p "$bad"
awk '
    FNR == NR {
        if ($1 == "WINDOW" && $2 == "load_start_ns") load_start = $3
        if ($1 == "WINDOW" && $2 == "load_end_ns") load_end = $3
        if ($1 == "FIGURE" && $2 == "idle_start_ns") idle_start = $3
        if ($1 == "FIGURE" && $2 == "idle_end_ns") idle_end = $3
        next
    }
    $1 == "WINDOW" && $2 == "load_start_ns" { print "WINDOW load_start_ns " idle_start; next }
    $1 == "WINDOW" && $2 == "load_end_ns" { print "WINDOW load_end_ns " idle_end; next }
    $1 == "FIGURE" && $2 == "idle_start_ns" { print "FIGURE idle_start_ns " load_start; next }
    $1 == "FIGURE" && $2 == "idle_end_ns" { print "FIGURE idle_end_ns " load_end; next }
    { print }
' "$good/bench.log" "$good/bench.log" > "$bad/bench.log"
ln -s "$(realpath "$good/idle.vcd")" "$bad/load.vcd"
ln -s "$(realpath "$good/load.vcd")" "$bad/idle.vcd"
cp "$good/netlist.txt" "$bad/netlist.txt"

IDLE_OUT=$bad.out scripts/idle_power.sh --run "$bad" "$@" > "$bad/idle_power.log" 2>&1
status=$?
cat "$bad/idle_power.log"

failures=$(grep -c '^IDLE POWER FAIL' "$bad/idle_power.log")
if [ $status -ne 0 ] && [ "$failures" -eq 1 ] \
    && grep -q '^IDLE POWER FAIL: idle standard-cell power is .* of load, limit 15%' "$bad/idle_power.log"; then
    echo "swapped windows fail the 15% check, as they must"
    exit 0
fi
echo "swapped windows did not fail the 15% check alone (exit status $status)"
exit 1
