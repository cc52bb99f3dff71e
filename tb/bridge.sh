#!/usr/bin/env bash
# ============================================================================
# bridge.sh
# Build and run the register bridge testbench
# ============================================================================
#
# Usage: tb/bridge.sh [plusargs]   (from the project root)
#
# BRIDGE_BUILD sets the build folder and BRIDGE_RTL the RTL folder.

set -euo pipefail

build=${BRIDGE_BUILD:-build/bridge}
rtl=${BRIDGE_RTL:-rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

mkdir -p "$build"

# The register list names registers that only some trees have.
defines=()
if grep -q "u_detector_state_ahb" "$rtl/csc_top_resets.sv"; then
    defines+=(-DRESET_STATE_SYNC)
fi
if grep -q "request_free" "$rtl/csc_top_ahb.sv"; then
    defines+=(-DHANDSHAKE_FREE_FLAGS)
fi
echo "BRIDGE INFO rtl $rtl ${defines[*]:-}"

sources=("$rtl/csc_clock_gate.sv" "$rtl/csc_sync.sv" "$rtl/csc_reset_sync.sv"
         "$rtl/csc_top_station.sv" "$rtl/csc_top_reset_station.sv" "$rtl/csc_top_resets.sv" "$rtl/csc_top_ahb.sv"
         "$rtl/csc_top_registers.sv" "$rtl/csc_top_trim.sv")

# register list against the flip-flops of the tree
printf '%s\n' '(* blackbox *)' 'module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);' 'endmodule' \
    > "$build/gate_stub.v"
yosys -q -p "read_verilog $build/gate_stub.v; read_slang ${sources[*]} tb/csc_bridge_copy.sv --top csc_bridge_copy; proc; flatten;
             tee -q -o $build/reset_flops.txt select -list t:\$adff t:\$aldff %u %co:+[Q] w:* %i;
             tee -q -o $build/free_flops.txt select -list t:\$dff t:\$dffe %u %co:+[Q] w:* %i;
             tee -q -o $build/other_flops.txt select -list t:\$*dff* t:\$*dlatch* %u t:\$adff t:\$aldff t:\$dff t:\$dffe %u %u %u %d" \
    > "$build/flops.log" 2>&1 || { tail -20 "$build/flops.log"; echo "BRIDGE FAIL register list: flip-flops not read"; exit 1; }
if [[ -s "$build/other_flops.txt" ]]; then
    echo "BRIDGE FAIL register list: storage cells of another kind: $(tr '\n' ' ' < "$build/other_flops.txt")"
    exit 1
fi

printf '%s\n' '`define BRIDGE_RESET(register, net) BRIDGE_LIST reset register' '`define BRIDGE_FREE(register) BRIDGE_LIST free register' \
    '`include "csc_bridge_registers.svh"' > "$build/register_list.sv"
verilator -E -P -Itb "${defines[@]}" "$build/register_list.sv" > "$build/register_list.txt" 2>&1 ||
    { cat "$build/register_list.txt"; echo "BRIDGE FAIL register list: not expanded"; exit 1; }

# Registers of the copy itself model the trim table and are not split.
listed=1
for kind in reset free; do
    sed 's|^csc_bridge_copy/||' "$build/${kind}_flops.txt" | { grep '\.' || true; } | sort > "$build/${kind}_tree.txt"
    awk -v kind="$kind" '$1 == "BRIDGE_LIST" && $2 == kind { print $3 }' "$build/register_list.txt" | sort > "$build/${kind}_listed.txt"
    missing=$(comm -23 "$build/${kind}_tree.txt" "$build/${kind}_listed.txt" | tr '\n' ' ')
    extra=$(comm -13 "$build/${kind}_tree.txt" "$build/${kind}_listed.txt" | tr '\n' ' ')
    if [[ ! -s "$build/${kind}_tree.txt" || -n "$missing" || -n "$extra" ]]; then
        echo "BRIDGE FAIL register list: $kind flip-flops not listed: ${missing:-none}; listed but not in the tree: ${extra:-none}"
        listed=0
    fi
done
[[ $listed == 1 ]] || exit 1
echo "BRIDGE INFO register list: $(wc -l < "$build/reset_listed.txt") registers with a reset, $(wc -l < "$build/free_listed.txt") without"

verilator --binary --timing -j 3 --threads 1 \
    --top-module csc_bridge_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
    -Itb --Mdir "$build/obj" -o csc_bridge_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "${sources[@]}" tb/csc_bridge_copy.sv tb/csc_bridge_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

log="$build/bridge.log"
start=$(date +%s.%N)
"$build/obj/csc_bridge_tb" "$@" > "$log" 2>&1 || true
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -v '^- ' "$log" | grep "^BRIDGE" || true
printf 'BRIDGE INFO run time %.1f s\n' "$seconds"

# Verilator's own report follows $finish
last=$(grep -v '^- ' "$log" | tail -n 1)
if [[ "$last" == "BRIDGE PASS" ]] && ! grep -q "BRIDGE FAIL\|%Error\|Assertion failed" "$log"; then
    exit 0
fi
exit 1
