#!/usr/bin/env bash
# Usage: scripts/four_state_sim.sh [extra iverilog defines, e.g. -DNO_CORE_RESET]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "four_state_sim: FAIL $*"
    exit 1
}

start=$EPOCHREALTIME

# DEFINES
defines=()
for define in "$@"; do
    case $define in
        -D?*) defines+=("$define") ;;
        -*) fail "not a define: $define" ;;
        *) defines+=("-D$define") ;;
    esac
done

# Each set of defines builds in its own folder, so a bad-input run keeps the passing run's logs.
name=default
[ ${#defines[@]} -gt 0 ] && name=$(printf '%s' "${defines[*]#-D}" | tr -c 'A-Za-z0-9_=' '_')
build=build/four_state/$name
mkdir -p "$build" || fail "cannot make $build"

# TOOLS AND SOURCES
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" sim/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/four_state_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the RTL list from design.json"
[ -n "$rtl" ] || fail "design.json lists no RTL"

# BUILD
# FUNCTIONAL picks the kit's zero-delay cell models, and only the clock-gate cell
# is elaborated from them. UNIT_DELAY is defined empty for the cells that use it.
compile=(iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" -s four_state_tb -o "$build/four_state.vvp"
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" sim/sky130_sram_2kbyte_1rw1r_32x512_8.v $rtl tb/four_state_tb.sv)
echo "# scripts/four_state_sim.sh: ${compile[*]}" > "$build/build.log"
timeout 120 "${compile[@]}" >> "$build/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out after 120 s"
[ $status -eq 0 ] || { grep -m5 -i 'error' "$build/build.log"; fail "iverilog exit $status, see $build/build.log"; }

# RUN
echo "# scripts/four_state_sim.sh: vvp -n $build/four_state.vvp" > "$build/sim.log"
timeout 150 vvp -n "$build/four_state.vvp" >> "$build/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "vvp timed out after 150 s"
[ $status -eq 0 ] || { tail -5 "$build/sim.log"; fail "vvp exit $status, see $build/sim.log"; }

# RESULTS
grep -E '^(FAILURE|DATA) ' "$build/sim.log"
grep -E '^\[[0-9.]+ ns\] read ' "$build/sim.log"

unparsed=$(grep -vE '^(# scripts/four_state_sim\.sh: |\[[0-9.]+ ns\] |FAILURE |DATA |FOUR_STATE |tb/four_state_tb\.sv:[0-9]+: \$finish called)' "$build/sim.log" | head -3)
[ -z "$unparsed" ] || fail "unparsed line in $build/sim.log: $unparsed"

edges=$(sed -n 's/^FOUR_STATE edges \([0-9][0-9]*\)$/\1/p' "$build/sim.log")
count=$(sed -n 's/^FOUR_STATE unknown_outputs \([0-9][0-9]*\)$/\1/p' "$build/sim.log")
verdict=$(grep -E '^FOUR_STATE (PASS|FAIL)' "$build/sim.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $build/sim.log"
[ -n "$count" ] || fail "no unknown output count in $build/sim.log (${verdict#FOUR_STATE })"

seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
echo "$edges clk_fab edges checked in $seconds s"
echo "FIGURE four_state_unknown_outputs $count"
if [ "$verdict" = "FOUR_STATE PASS" ] && [ "$count" -eq 0 ]; then
    echo "four_state_sim: pass"
    exit 0
fi
fail "$count unknown output bits, ${verdict#FOUR_STATE FAIL }"
