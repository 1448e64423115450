#!/usr/bin/env bash
# Testbench runs in Verilator
#
# Usage: tb/run_local.sh [base|final] [test ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
config=${1:-base}
shift || true
design=$root/designs/vistula_$config.json
build=$root/build/tb_local/$config
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

cd "$root" || exit 1
mkdir -p "$build/logs"

# Read the file lists, defines and runs from the design
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
defines=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
values = dict(design.get("defines") or {})
values.update(design["bench"].get("defines") or {})
print(" ".join("+define+%s=%s" % item for item in values.items()))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

# Build the bench with the kit's SRAM models and the clock gate model
echo "building vistula_tb ($config) in $build"
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module vistula_tb -Mdir "$build/obj" -j 4 \
    +define+FUNCTIONAL $defines \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    tb/cells/sg13g2_slgcp_1.v \
    $rtl_files $bench_files > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$build/obj/Vvistula_tb" ]; then
    grep -m 20 '%Error' "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
fi
awk -v start="$start" -v now="$(date +%s.%N)" 'BEGIN { printf "built in %.1f s\n", now - start }'

# Build the extra benches of the sign-off configuration, which see inside the design
mapfile -t extras < <(python3 -c '
import sys, tomllib
for bench in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []):
    print(bench["top"], " ".join(bench["files"]), sep="|")' "signoff/vistula_$config.toml")
for extra in "${extras[@]}"; do
    top=${extra%%|*}
    files=${extra#*|}
    echo "building $top ($config)"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module "$top" -Mdir "$build/obj_$top" -j 4 \
        +define+FUNCTIONAL $defines \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        tb/cells/sg13g2_slgcp_1.v \
        $rtl_files $files > "$build/build_$top.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$build/obj_$top/V$top" ]; then
        grep -m 20 '%Error' "$build/build_$top.log"
        echo "build of $top failed, see $build/build_$top.log"
        exit 1
    fi
done

# Pair each run with each bench, the main one first
runs=("${runs[@]/#/vistula_tb }")
for extra in "${extras[@]}"; do
    top=${extra%%|*}
    mapfile -t extra_runs < <(python3 -c '
import sys, tomllib
for bench in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []):
    if bench["top"] == sys.argv[2]:
        print("\n".join(bench["plusargs"]))' "signoff/vistula_$config.toml" "$top")
    runs+=("${extra_runs[@]/#/$top }")
done

# Keep only the runs named on the command line
if [ $# -gt 0 ]; then
    selected=()
    for run in "${runs[@]}"; do
        for name in "$@"; do
            [ "${run#* }" = "+test=$name" ] && selected+=("$run")
        done
    done
    runs=("${selected[@]}")
fi

# Run each entry from the project root, with the clock period last
failures=0
total=0
for entry in "${runs[@]}"; do
    top=${entry%% *}
    run=${entry#* }
    name=${run#+test=}
    name=${name// /_}
    binary=$build/obj/Vvistula_tb
    if [ "$top" != vistula_tb ]; then
        binary=$build/obj_$top/V$top
        name=$top:$name
    fi
    log=$build/logs/$name.log
    start=$(date +%s.%N)
    "$binary" $run +period_ns=$period > "$log" 2>&1
    seconds=$(awk -v start="$start" -v now="$(date +%s.%N)" 'BEGIN { printf "%.2f", now - start }')
    total=$(awk -v total="$total" -v seconds="$seconds" 'BEGIN { printf "%.2f", total + seconds }')
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    cycles=$(grep -o 'ended at cycle [0-9]*' "$log" | grep -o '[0-9]*$')
    if grep -q 'BENCH FAIL\|%Error' "$log" || [ "$last" != "BENCH PASS" ]; then
        failures=$((failures + 1))
        reason=$(grep -m 1 'BENCH FAIL' "$log")
        [ -z "$reason" ] && reason=$last
        cycles=$(grep -B 1 -m 1 'BENCH FAIL' "$log" | head -n 1 | grep -o '^cycle -\?[0-9]*' | grep -o '[-0-9]*$')
        printf '%-26s FAIL  %9s cycles  %6.2f s  %s\n' "$name" "${cycles:-?}" "$seconds" "$reason"
    else
        printf '%-26s PASS  %9s cycles  %6.2f s\n' "$name" "${cycles:-?}" "$seconds"
    fi
    grep '^FIGURE' "$log" | sed 's/^/                           /'
done

printf '%d runs, %d failed, %.1f s of runs\n' "${#runs[@]}" "$failures" "$total"
[ $failures -eq 0 ]
