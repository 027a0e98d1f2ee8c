#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${TB_BUILD:-/tmp/maluku_fsi_tb}
mkdir -p "$build/logs"

# BUILD
# The clock-gate cell and SRAM models come from the last sign-off bench build.
models=${TB_MODELS:-build/signoff/maluku_fsi/bench/models.sv}
[ -f "$models" ] || { echo "run 'signoff run signoff/maluku_fsi.toml --only design,bench' once first"; exit 1; }
# TB_TOP=region_clock_tb builds the bench inside region_clock_tb, which adds the gate probes.
top=${TB_TOP:-maluku_fsi_tb}
bench="tb/maluku_fsi_scene.sv tb/maluku_fsi_tb.sv"
[ "$top" = maluku_fsi_tb ] || bench="$bench tb/$top.sv"
# TB_RTL names a folder that stands in for rtl/, such as a changed copy in build/.
source=${TB_RTL:-rtl}

# TB_LANES=8 builds the block with 8 lanes. The bench may not override the block's parameters,
# so a copy of the RTL with another LANES default is built, and the bench gets the same LANES.
lanes=${TB_LANES:-6}
parameters=()
if [ "$lanes" != 6 ]; then
    rm -rf "$build/rtl_lanes"
    cp -r "$source" "$build/rtl_lanes"
    sed -i "s/parameter int LANES = 6$/parameter int LANES = $lanes/" "$build/rtl_lanes/maluku_fsi.sv"
    grep -q "parameter int LANES = $lanes$" "$build/rtl_lanes/maluku_fsi.sv" \
        || { echo "no LANES default in $source/maluku_fsi.sv"; exit 1; }
    source=$build/rtl_lanes
    if [ "$top" = maluku_fsi_tb ]; then parameters=(-GLANES="$lanes"); fi
fi
rtl=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1)
      for f in json.load(open("design.json"))["files"]))' "$source")
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 \
    --top-module "$top" --Mdir "$build/obj" -o bench "${parameters[@]}" \
    "$models" $rtl $bench > "$build/build.log" 2>&1 \
    || { grep -m5 '%Error' "$build/build.log"; exit 1; }
make -s -C "$build/obj" -f "V$top.mk" -j "${TB_JOBS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1 \
    || { grep -m5 -i 'error' "$build/build.log"; exit 1; }

# RUNS
# Each run takes its plusargs from design.json. Arguments pick tests by name, and a test that
# shares its run with others is then run alone, with the run's other plusargs.
mapfile -t runs < <(python3 -c '
import json, sys
picked = sys.argv[1:]
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    tests, _, rest = plusargs.partition(" ")
    names = tests[len("+test="):].split(",")
    if not picked:
        print(",".join(names) + "\t" + plusargs)
    for name in names:
        if name in picked:
            print(name + "\t" + " ".join(["+test=" + name] + rest.split()))
' "$@")
for run in "${runs[@]}"; do
    test=${run%%$'\t'*}
    plusargs=${run#*$'\t'}
    ( "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns=13.333 > "$build/logs/$test.log" 2>&1 || true
      verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/logs/$test.log" | tail -1)
      cpu=$(grep -oE 'cpu [0-9.]+ s' "$build/logs/$test.log" | tail -1)
      printf '%-14s %-8s %s\n' "$test" "$cpu" "${verdict:-no verdict}" ) &
done
wait
