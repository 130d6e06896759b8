#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_restart.sh: restart case on the top-level testbench
# ---------------------------------------------------------------------------
#
# usage: run_restart.sh [-r rtl_dir] [-s scales] [-o build_dir]
#
# Builds the testbench of tb/ with Verilator and its assertions on, against
# the RTL in rtl_dir, and runs its framing test on the restart case
# (gen_restart.py) for each SCALES given (2 and 4 unless -s is given). The
# case's records and counters are compared by the testbench with the
# model's. A failed RTL assertion stops the run and fails it.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

rtl_dir="$root/rtl"
scales_list="2 4"
build_dir="$root/build/restart"

usage="usage: $0 [-r rtl_dir] [-s scales] [-o build_dir]"
while getopts "r:s:o:" option; do
    case $option in
        r) rtl_dir=$(realpath -m "$OPTARG") ;;
        s) scales_list=$OPTARG ;;
        o) build_dir=$(realpath -m "$OPTARG") ;;
        *) echo "$usage"; echo "FAIL restart: bad option"; exit 2 ;;
    esac
done

for tool in verilator python3; do
    command -v $tool > /dev/null || { echo "FAIL restart: $tool is not installed"; exit 1; }
done
if [ ! -f "$rtl_dir/hurghada_wid.sv" ]; then
    echo "FAIL restart: no hurghada_wid.sv in $rtl_dir"
    exit 1
fi
for scales in $scales_list; do
    if [[ ! "$scales" =~ ^[234]$ ]]; then
        echo "FAIL restart: SCALES $scales is not 2, 3 or 4"
        exit 1
    fi
done

# ---------------------------------------------------------------------------
# Cases and RTL copies, one per SCALES
# ---------------------------------------------------------------------------

# The testbench instantiates hurghada_wid without parameters and Verilator
# sets parameters of the top module only, so each copy of the RTL gets its
# SCALES as the default value.
rm -rf "$build_dir"
for scales in $scales_list; do
    dir="$build_dir/scales$scales"
    mkdir -p "$dir/rtl"
    cp "$rtl_dir"/*.sv "$dir/rtl/"
    sed -i -E "s/^(\s*parameter int SCALES = )[0-9]+$/\1$scales/" "$dir/rtl/hurghada_wid.sv"
    if [ "$(grep -cE "^\s*parameter int SCALES = $scales$" "$dir/rtl/hurghada_wid.sv")" -ne 1 ]; then
        echo "FAIL restart: cannot set SCALES $scales in the copy of $rtl_dir/hurghada_wid.sv"
        exit 1
    fi
    python3 "$here/gen_restart.py" "$dir/case" "$scales" || { echo "FAIL restart: case generation at SCALES $scales"; exit 1; }
done

# ---------------------------------------------------------------------------
# Builds, side by side
# ---------------------------------------------------------------------------

count=$(wc -w <<< "$scales_list")
jobs=$(( 4 / count ))
[ $jobs -ge 1 ] || jobs=1

build() {
    local dir=$1
    ( cd "$dir" && verilator --binary --timing --assert --build-jobs $jobs --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
        --top-module hurghada_wid_tb -o bench -I"$root/tb" -I"$dir/rtl" \
        "$root/tests/bist/bist_monitor_pkg.sv" "$root/tests/bist/bist_sram_model.sv" \
        "$root"/tests/bist/RM_IHPSG13_1P_*.sv "$root/tests/scan/sg13g2_slgcp_1.v" \
        "$dir"/rtl/*.sv "$root/tb/hurghada_wid_tb.sv" > build.log 2>&1 )
}
start=$(date +%s)
pids=()
for scales in $scales_list; do
    build "$build_dir/scales$scales" & pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
    for scales in $scales_list; do
        grep -h -m 10 "%Error" "$build_dir/scales$scales/build.log" || true
    done
    echo "FAIL restart: build (see $build_dir/scales*/build.log)"
    exit 1
fi
echo "restart: built in $(( $(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# Runs: the testbench reads tests/cases/NAME from the project's root
# ---------------------------------------------------------------------------

run() {
    local dir=$1
    local case_name
    case_name=$(realpath -m --relative-to="$root/tests/cases" "$dir/case/restart")
    ( cd "$root" && timeout 900 "$dir/obj_dir/bench" +test=framing +cases="$case_name" +period_ns=8.585 \
        +watchdog_us=4000 +verilator+seed+1 > "$dir/run.log" 2>&1 )
}
start=$(date +%s)
pids=()
for scales in $scales_list; do
    run "$build_dir/scales$scales" & pids+=($!)
done
codes=()
for pid in "${pids[@]}"; do
    code=0
    wait "$pid" || code=$?
    codes+=($code)
done
echo "restart: ran in $(( $(date +%s) - start )) s"

failed=()
index=0
for scales in $scales_list; do
    dir="$build_dir/scales$scales"
    code=${codes[$index]}
    index=$(( index + 1 ))
    grep -hE "^(ERROR|SUMMARY|BENCH|CHECK)|Assertion failed" "$dir/run.log" | head -20 | \
        sed "s/^/restart: SCALES $scales: /"
    if grep -q "Assertion failed" "$dir/run.log"; then
        failed+=("SCALES $scales: $(grep -m 1 "Assertion failed" "$dir/run.log")")
    elif [ "$code" -ne 0 ] || ! grep -q "^BENCH PASS" "$dir/run.log"; then
        reason=$(grep -m 1 "^ERROR" "$dir/run.log" | cut -c 1-200 || true)
        failed+=("SCALES $scales: exit $code, ${reason:-no BENCH PASS} (see $dir/run.log)")
    fi
done

if [ ${#failed[@]} -ne 0 ]; then
    for message in "${failed[@]}"; do
        echo "FAIL restart: $message"
    done
    exit 1
fi
echo "PASS restart: SCALES $scales_list on $rtl_dir, records and counters match the model, no assertion fired"
