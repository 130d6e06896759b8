#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_union_valid.sh: the union_valid case on the RTL and on one mutant
# ---------------------------------------------------------------------------
#
# usage: run_union_valid.sh [-l line] [-e sed_expression] [-o build_dir]
#
# The mutant of u_grower.u_scan that sets union_valid for every valid beat
# (rtl/wid_grower_scan.sv, the OR in place of the AND with union_now) passes
# the top-level testbench's own cases. Its alias file then matches only
# entries that hold label 0, but the held roots are fixed up with the
# absorbed label of a beat that joined without a union. The union_valid
# case (gen_union_valid.py) has such beats at most of its posts. This
# script builds the top-level testbench of tb/ with Verilator twice, on
# rtl/ and on a copy with the mutation applied to one line, and runs its
# pinholes test on that case (+cases). It passes only if the RTL passes the
# case and the mutant fails it. The macros are the behavioural stand-ins of
# tests/bist.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

line=420
expression='s/{2{s2_valid}} & union_now;/{2{s2_valid}} | union_now;/'
file="wid_grower_scan.sv"
build_dir="$root/build/union_valid"

usage="usage: $0 [-l line] [-e sed_expression] [-o build_dir]"
while getopts "l:e:o:" option; do
    case $option in
        l) line=$OPTARG ;;
        e) expression=$OPTARG ;;
        o) build_dir=$(realpath -m "$OPTARG") ;;
        *) echo "$usage"; echo "FAIL union_valid: bad option"; exit 2 ;;
    esac
done
if ! [[ $line =~ ^[0-9]+$ ]]; then
    echo "FAIL union_valid: line '$line' is not a number"
    exit 2
fi

for tool in verilator python3 timeout; do
    command -v $tool > /dev/null || { echo "FAIL union_valid: $tool is not installed"; exit 1; }
done

rm -rf "$build_dir"
mkdir -p "$build_dir/rtl" "$build_dir/mutant/rtl"
cp "$root"/rtl/*.sv "$build_dir/rtl/"
cp "$root"/rtl/*.sv "$build_dir/mutant/rtl/"
sed -i "${line}${expression}" "$build_dir/mutant/rtl/$file" || { echo "FAIL union_valid: sed '$expression' failed"; exit 1; }
differences=$(diff "$root/rtl/$file" "$build_dir/mutant/rtl/$file" || true)
changed=$(grep -c '^[<>]' <<< "$differences" || true)
if [ "$changed" -ne 2 ] || [ "$(head -n 1 <<< "$differences")" != "${line}c${line}" ]; then
    echo "FAIL union_valid: '$expression' on rtl/$file line $line changes $changed lines, not one"
    exit 1
fi
echo "union_valid: mutant of rtl/$file line $line"
grep '^[<>]' <<< "$differences" | sed 's/^/union_valid:   /'

python3 "$here/gen_union_valid.py" "$build_dir/case" || { echo "FAIL union_valid: case generation"; exit 1; }

# ---------------------------------------------------------------------------
# Builds, side by side
# ---------------------------------------------------------------------------

build() {
    local dir=$1
    ( cd "$dir" && verilator --binary --timing --build-jobs 2 --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
        --top-module hurghada_wid_tb -o bench -I"$root/tb" -I"$dir/rtl" \
        "$root/tests/bist/bist_monitor_pkg.sv" "$root/tests/bist/bist_sram_model.sv" \
        "$root"/tests/bist/RM_IHPSG13_1P_*.sv "$root/tests/scan/sg13g2_slgcp_1.v" \
        "$dir"/rtl/*.sv "$root/tb/hurghada_wid_tb.sv" > build.log 2>&1 )
}
start=$(date +%s)
build "$build_dir" & first=$!
build "$build_dir/mutant" & second=$!
status=0
wait $first || status=1
wait $second || status=1
if [ $status -ne 0 ] || [ ! -x "$build_dir/obj_dir/bench" ] || [ ! -x "$build_dir/mutant/obj_dir/bench" ]; then
    grep -h -m 10 "%Error" "$build_dir/build.log" "$build_dir/mutant/build.log" || true
    echo "FAIL union_valid: build (see $build_dir/build.log and $build_dir/mutant/build.log)"
    exit 1
fi
echo "union_valid: built in $(( $(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# Runs: the bench reads tests/cases/NAME from the project's root
# ---------------------------------------------------------------------------

case_name=$(realpath --relative-to="$root/tests/cases" "$build_dir/case/union_valid")
run() {
    local dir=$1
    ( cd "$root" && timeout 300 "$dir/obj_dir/bench" +test=pinholes +period_ns=8.585 +cases="$case_name" \
        +verilator+seed+1 > "$dir/run.log" 2>&1 )
}
rtl_status=0
run "$build_dir" || rtl_status=$?
mutant_status=0
run "$build_dir/mutant" || mutant_status=$?
grep -hE "^(ERROR|SUMMARY|BENCH)" "$build_dir/run.log" | sed 's/^/union_valid: RTL:    /'
grep -hE "^(ERROR|SUMMARY|BENCH)" "$build_dir/mutant/run.log" | sed 's/^/union_valid: mutant: /'

if [ $rtl_status -ne 0 ] || ! grep -q "^BENCH PASS" "$build_dir/run.log"; then
    echo "FAIL union_valid: the RTL fails the case (exit $rtl_status, see $build_dir/run.log)"
    exit 1
fi
if grep -q "^BENCH PASS" "$build_dir/mutant/run.log"; then
    echo "FAIL union_valid: the mutant passes the case, and survives"
    exit 1
fi

# A mutant that crashes or runs out of time has not been caught by the case.
if [ $mutant_status -ne 0 ] || ! grep -q "^BENCH FAIL" "$build_dir/mutant/run.log"; then
    echo "FAIL union_valid: the mutant's run ended without a verdict (exit $mutant_status, see $build_dir/mutant/run.log)"
    exit 1
fi
echo "PASS union_valid: the RTL passes the case and the mutant fails it"
