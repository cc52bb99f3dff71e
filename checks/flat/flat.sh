#!/usr/bin/env bash
# ============================================================================
# flat.sh
# Flat timing in every mode at both corners
# ============================================================================
#
# Usage: checks/flat/flat.sh final|dry [missing-spef|hold-uncertainty]   (from the project root)
#
# final reads each level's netlist and SPEF as written by signoff run. dry
# writes both from the placed databases, with estimated parasitics.

set -uo pipefail

kind=$1
fault=${2:-}
cpus=${CHECK_CPUS:-12-14}
build=build/checks/flat/$kind${fault:+-$fault}
modes=(func shift)
corners=(ss_100C_1v60 ff_n40C_1v95)

rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
if [[ $kind == dry ]]; then
    echo "Flat timing DRY RUN: placed databases, estimated parasitics, ideal clocks"
    for level in csc_strip csc_top; do
        DRY_ODB=${FLAT_DRY_ODB_DIR:-build}/$level/placed.odb DRY_CORNERS=flow/$level/corners.tcl DRY_OUT=$build/$level \
        TOP_STRIP_LIB_SLOW=build/csc_strip/csc_strip_ss_100C_1v60.lib \
        TOP_STRIP_LIB_FAST=build/csc_strip/csc_strip_ff_n40C_1v95.lib \
        TOP_SRAM_LIB=build/csc_top/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
            taskset -c "$cpus" openroad -no_init -exit -threads 3 checks/flat/dry_views.tcl >"$build/${level}_views.log" 2>&1 \
            || { grep -E "Error|ERROR" "$build/${level}_views.log"; echo "FLAT DRY FAIL: no views of $level"; exit 1; }
    done
    export FLAT_DRY=1
    export FLAT_TOP_NETLIST=$build/csc_top.v FLAT_STRIP_NETLIST=$build/csc_strip.v
    export FLAT_TOP_SPEF=$build/csc_top_CORNER.spef FLAT_STRIP_SPEF=$build/csc_strip_CORNER.spef
else
    echo "Flat timing of the final netlists with extracted parasitics"
    export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/signoff/csc_top/layout/final.v}
    export FLAT_STRIP_NETLIST=${FLAT_STRIP_NETLIST:-build/signoff/csc_strip/layout/final.v}
    export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/signoff/csc_top/parasitics/CORNER.spef}
    export FLAT_STRIP_SPEF=${FLAT_STRIP_SPEF:-build/signoff/csc_strip/parasitics/CORNER.spef}
fi

if [[ $fault == missing-spef ]]; then
    rm -f "${FLAT_STRIP_SPEF/CORNER/ff_n40C_1v95}"
    echo "Removed ${FLAT_STRIP_SPEF/CORNER/ff_n40C_1v95}"
fi

# A hold uncertainty that no path meets, so that hold must fail at both
# corners and setup passes as before
if [[ $fault == hold-uncertainty ]]; then
    export FLAT_SDC_DIR=$build/sdc
    mkdir -p "$FLAT_SDC_DIR"
    for mode in "${modes[@]}"; do
        { cat "constraints/csc_top/$mode.sdc"; echo "set_clock_uncertainty -hold 5.0 [all_clocks]"; } >"$FLAT_SDC_DIR/$mode.sdc"
    done
    echo "Hold uncertainty of 5.0 ns added to copies of the mode SDCs"
fi

# ----------------------------------------------------------------------------
# One sta session for each mode and corner, three at a time
# ----------------------------------------------------------------------------
index=0
for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
        cpu=$(( ${cpus%%-*} + index % 3 ))
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$build/${mode}_$corner \
            taskset -c "$cpu" sta -no_init -exit checks/flat_timing.tcl >"$build/${mode}_$corner.log" 2>&1 &
        index=$(( index + 1 ))
        if (( index % 3 == 0 )); then wait; fi
    done
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
failed=0
for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
        log=$build/${mode}_$corner.log
        echo
        sed -n '/^Flat timing, mode/,$p' "$log" | grep -v "^Warning 198"
        if ! grep -qE "^FLAT (DRY )?PASS" "$log"; then
            grep -q "^FLAT" "$log" || { tail -5 "$log"; echo "FLAT FAIL ($mode, $corner): sta stopped"; }
            failed=$(( failed + 1 ))
        fi
    done
done
echo
echo "Time: $(( $(date +%s) - start )) s"
label=$([[ $kind == dry ]] && echo "FLAT DRY" || echo "FLAT")
if (( failed )); then
    echo "$label FAIL: $failed of $(( ${#modes[@]} * ${#corners[@]} )) sessions failed"
    exit 1
fi
echo "$label PASS: ${#modes[@]} modes at ${#corners[@]} corners"
