#!/usr/bin/env bash
# ============================================================================
# tables.sh
# Worst paths and clock insertion delays of a signed-off build
# ============================================================================
#
# Usage: flow/common/tables.sh   (from the project root, after signoff run)
#
# Reads each level's final netlist and extracted SPEF as signoff run writes
# them (build/signoff/LEVEL), times the func mode in one sta session for
# each level and corner, three at a time on CPUS, and writes
# build/tables/timing_tables.txt: the five worst setup paths of each level
# at ss_100C_1v60, the five worst hold paths at ff_n40C_1v95, and the clock
# arrival at the top's registers and at every register of the flat design
# at all three corners. Any session that stops fails the script.

set -uo pipefail

cpus=${CPUS:-12-14}
out=build/tables
corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
rm -rf "$out"
mkdir -p "$out"

session() {
    local level=$1 corner=$2 cpu=$3
    local source=$level
    [[ $level == flat ]] && source=csc_top
    TABLE_LEVEL=$level TABLE_CORNER=$corner TABLE_OUT=$out \
    TABLE_NETLIST=build/signoff/$source/layout/final.v \
    TABLE_SPEF=build/signoff/$source/parasitics/$corner.spef \
    TABLE_STRIP_NETLIST=build/signoff/csc_strip/layout/final.v \
    TABLE_STRIP_SPEF=build/signoff/csc_strip/parasitics/$corner.spef \
        taskset -c "$cpu" sta -no_init -exit flow/common/path_table.tcl >"$out/${level}_$corner.log" 2>&1
}

jobs=(csc_strip:ss_100C_1v60 csc_strip:ff_n40C_1v95)
for corner in "${corners[@]}"; do jobs+=(csc_top:$corner flat:$corner); done
first=${cpus%%-*}
index=0
pids=()
for job in "${jobs[@]}"; do
    session "${job%%:*}" "${job##*:}" $(( first + index % 3 )) &
    pids+=($!)
    index=$(( index + 1 ))
    if (( index % 3 == 0 )); then
        for pid in "${pids[@]}"; do wait "$pid" || { echo "TABLES FAIL: an sta session stopped (see $out)"; exit 1; }; done
        pids=()
    fi
done
for pid in "${pids[@]}"; do wait "$pid" || { echo "TABLES FAIL: an sta session stopped (see $out)"; exit 1; }; done

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
for job in "${jobs[@]}"; do
    stem=$out/${job%%:*}_${job##*:}
    for file in "${stem}_setup.rpt" "${stem}_hold.rpt" "${stem}_clocks.txt"; do
        [[ -s $file ]] || { echo "TABLES FAIL: $file is missing or empty"; exit 1; }
    done
done
{
    echo "Timing tables of $(readlink -f build), func mode, signoff run's netlists and SPEF"
    for level in csc_strip csc_top; do
        echo
        echo "$level: five worst setup paths at ss_100C_1v60 (ns)"
        python3 flow/common/path_table.py "$out/${level}_ss_100C_1v60_setup.rpt" 5 || exit 1
        echo
        echo "$level: five worst hold paths at ff_n40C_1v95 (ns)"
        python3 flow/common/path_table.py "$out/${level}_ff_n40C_1v95_hold.rpt" 5 || exit 1
    done
    for level in csc_top flat; do
        echo
        if [[ $level == csc_top ]]; then
            echo "Clock arrival at the top's own registers (SRAMs and partitions left out)"
        else
            echo "Clock arrival at every register of the flat design (lockup latches left out)"
        fi
        head -1 "$out/${level}_ss_100C_1v60_clocks.txt"
        for corner in "${corners[@]}"; do tail -n +2 "$out/${level}_${corner}_clocks.txt"; done
    done
} >"$out/timing_tables.txt" || { echo "TABLES FAIL: a table could not be written"; exit 1; }
cat "$out/timing_tables.txt"
