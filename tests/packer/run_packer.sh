#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_packer.sh: packer testbench on the RTL and two mutants
# ---------------------------------------------------------------------------
#
# usage: run_packer.sh [-o build_dir]
#
# The sign-off mutant run leaves two mutants of the packer alive:
#   trim  wid_packer_output.sv, from_queue stuck at 0 in the trim arm of
#         queued_after, so a discarded or stale record is sent after BIST
#   full  wid_packer.sv, bit 3 of count stuck at 0 in 'count == 10'd511',
#         so the FIFO takes a record beyond the 514 it may keep
# The unit testbench tb_packer.sv is built with Verilator on rtl/ and on a
# copy of it for each mutant, with the RTL's assertions on, and each build
# runs all tests at four seeds. The script passes only if the RTL passes
# every run and each mutant fails at least one. The default build folder
# is build/packer.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

build_dir="$root/build/packer"

usage="usage: $0 [-o build_dir]"
while getopts "o:" option; do
    case $option in
        o) build_dir=$(realpath -m "$OPTARG") ;;
        *) echo "$usage"; echo "FAIL packer: bad option"; exit 2 ;;
    esac
done

command -v verilator > /dev/null || { echo "FAIL packer: verilator is not installed"; exit 1; }

# ---------------------------------------------------------------------------
# Mutants: name, file, line, sed expression
# ---------------------------------------------------------------------------

mutants=(trim full)
declare -A mutant_file mutant_line mutant_expression
mutant_file[trim]=wid_packer_output.sv
mutant_line[trim]=63
mutant_expression[trim]="s/{1'b0, !queue_empty} - 2'(from_queue)/{1'b0, !queue_empty} - 2'(1'b0)/"
mutant_file[full]=wid_packer.sv
mutant_line[full]=93
mutant_expression[full]="s/((count == 10'd511)/(({count[9:4], 1'b0, count[2:0]} == 10'd511)/"

rm -rf "$build_dir"
mkdir -p "$build_dir/rtl/rtl"
cp "$root"/rtl/*.sv "$build_dir/rtl/rtl/"
for mutant in "${mutants[@]}"; do
    file=${mutant_file[$mutant]}
    line=${mutant_line[$mutant]}
    mkdir -p "$build_dir/$mutant/rtl"
    cp "$root"/rtl/*.sv "$build_dir/$mutant/rtl/"
    sed -i "${line}${mutant_expression[$mutant]}" "$build_dir/$mutant/rtl/$file"
    differences=$(diff "$root/rtl/$file" "$build_dir/$mutant/rtl/$file" || true)
    changed=$(grep -c '^[<>]' <<< "$differences" || true)
    if [ "$changed" -ne 2 ]; then
        echo "FAIL packer: mutant $mutant changes $changed lines of rtl/$file at line $line, not one"
        exit 1
    fi
    echo "packer: mutant $mutant, rtl/$file line $line"
    grep '^[<>]' <<< "$differences" | sed 's/^/packer:   /'
done

# ---------------------------------------------------------------------------
# Builds, side by side, one job each
# ---------------------------------------------------------------------------

build() {
    local dir=$1
    ( cd "$dir" && verilator --binary --timing --assert --build-jobs 1 --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
        --top-module tb_packer -o bench \
        "$root/tests/bist/bist_monitor_pkg.sv" "$root/tests/bist/bist_sram_model.sv" \
        "$root"/tests/bist/RM_IHPSG13_1P_*.sv "$root/tests/scan/sg13g2_slgcp_1.v" \
        "$dir/rtl/wid_sram_sp.sv" "$dir/rtl/wid_clock_gate.sv" \
        "$dir/rtl/wid_packer_output.sv" "$dir/rtl/wid_packer.sv" \
        "$here/tb_packer.sv" > build.log 2>&1 )
}

start=$(date +%s)
variants=(rtl "${mutants[@]}")
pids=()
for variant in "${variants[@]}"; do
    build "$build_dir/$variant" & pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
    for variant in "${variants[@]}"; do
        grep -h -m 10 "%Error" "$build_dir/$variant/build.log" || true
    done
    echo "FAIL packer: build (see $build_dir/*/build.log)"
    exit 1
fi
echo "packer: built in $(( $(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

seeds="1 2 3 4"

# A run passes with BENCH PASS, exit 0 and no assertion or simulator error.
run() {
    local dir=$1
    local seed=$2
    local log="$dir/seed_$seed.log"
    local code=0
    timeout 300 "$dir/obj_dir/bench" +seed="$seed" +verilator+seed+"$seed" > "$log" 2>&1 || code=$?
    [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "%Error\|%Fatal\|Assertion failed" "$log"
}

start=$(date +%s)
pids=()
for variant in "${variants[@]}"; do
    (
        for seed in $seeds; do
            if run "$build_dir/$variant" "$seed"; then
                echo pass > "$build_dir/$variant/seed_$seed.verdict"
            else
                echo fail > "$build_dir/$variant/seed_$seed.verdict"
            fi
        done
    ) & pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done
echo "packer: ran seeds $seeds in $(( $(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

grep -h "^TEST" "$build_dir/rtl/seed_1.log" | sed "s/^/packer: rtl seed 1: /" || true
declare -A failures
for variant in "${variants[@]}"; do
    failures[$variant]=0
    for seed in $seeds; do
        log="$build_dir/$variant/seed_$seed.log"
        if [ "$(cat "$build_dir/$variant/seed_$seed.verdict" 2>/dev/null)" = pass ]; then
            echo "packer: $variant seed $seed: pass"
            continue
        fi
        failures[$variant]=$(( ${failures[$variant]} + 1 ))
        shown=$(grep -h -m 2 -E "^ERROR|%Error|Assertion failed" "$log" || true)
        if [ -z "$shown" ]; then
            shown="no error reported, see $log"
        fi
        sed "s/^/packer: $variant seed $seed: /" <<< "$shown"
    done
done

if [ "${failures[rtl]}" -ne 0 ]; then
    echo "FAIL packer: the RTL fails ${failures[rtl]} of the seeds $seeds (see $build_dir/rtl/seed_*.log)"
    exit 1
fi
survivors=()
for mutant in "${mutants[@]}"; do
    if [ "${failures[$mutant]}" -eq 0 ]; then
        survivors+=("$mutant")
    elif ! grep -qh "^ERROR\|Assertion failed" "$build_dir/$mutant"/seed_*.log; then
        echo "FAIL packer: mutant $mutant stopped without a reported error (see $build_dir/$mutant/seed_*.log)"
        exit 1
    fi
done
if [ ${#survivors[@]} -gt 0 ]; then
    echo "FAIL packer: mutant ${survivors[*]} passes the testbench, and survives"
    exit 1
fi
echo "PASS packer: the RTL passes and both mutants fail"
