#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the csc_top testbench with Verilator
# ============================================================================
#
# Usage: tb/run.sh [plusargs filter]   (from the project root)
#
# BENCH_BUILD sets the build folder and BENCH_RTL the folder that replaces
# rtl/ in the design's file list.

set -euo pipefail

design=designs/csc_top.json
build=${BENCH_BUILD:-build/bench}
rtl=${BENCH_RTL:-rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
filter=${1:-}

mkdir -p "$build"

# file lists and runs from the design description
mapfile -t sources < <(python3 -c "import json; d = json.load(open('$design')); print('\n'.join([f.replace('rtl/', '$rtl/', 1) if f.startswith('rtl/') else f for f in d['files']] + d['bench']['files']))")
mapfile -t runs < <(python3 -c "import json; d = json.load(open('$design')); print('\n'.join(d['bench']['plusargs']))")

verilator --binary --timing -j 3 --threads 1 \
    --top-module csc_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DUNIT_DELAY= \
    -Itb --Mdir "$build/obj" -o csc_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "${sources[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for run in "${runs[@]}"; do
    if [[ -n "$filter" && "$run" != *"$filter"* ]]; then
        continue
    fi
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/csc_tb" $run +period_ns=11.111 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # Verilator's own report follows $finish
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [[ "$last" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        result=PASS
    else
        result=FAIL
        status=1
    fi
    printf '%-28s %-5s %6.1f s  %s\n' "$name" "$result" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
exit $status
