#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_scan_reopen.sh: the scan_reopen case on the RTL and on one mutant
# ---------------------------------------------------------------------------
#
# usage: run_scan_reopen.sh [-l line] [-e sed_expression] [-o build_dir]
#
# The sign-off mutant run leaves one mutant of u_grower.u_scan alive: with
# root_is_open stuck at 0 (rtl/wid_grower_scan.sv, the OR inside
# 'if (first_onehot[p][j])'), a run that starts under the region already
# open on its line queues that region again. The merges of one label add
# up, so the records stay equal until the queue fills. The scan_reopen case
# (gen_scan_reopen.py) fills it that way. This script builds the top-level
# testbench of tb/ with Verilator twice, on rtl/ and on a copy with the
# mutation applied to one line, and runs its pinholes test on that case
# (+cases). It passes only if the RTL passes the case and the mutant fails
# it. The macros are the behavioural stand-ins of tests/bist.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

line=314
expression='s/root_is_open\[p\] = root_is_open\[p\] | is_open\[p\]\[j\];/root_is_open[p] = 1'"'"'b0;/'
file="wid_grower_scan.sv"
build_dir="$root/build/survivors"

usage="usage: $0 [-l line] [-e sed_expression] [-o build_dir]"
while getopts "l:e:o:" option; do
    case $option in
        l) line=$OPTARG ;;
        e) expression=$OPTARG ;;
        o) build_dir=$(realpath -m "$OPTARG") ;;
        *) echo "$usage"; echo "FAIL scan_reopen: bad option"; exit 2 ;;
    esac
done

for tool in verilator python3; do
    command -v $tool > /dev/null || { echo "FAIL scan_reopen: $tool is not installed"; exit 1; }
done

rm -rf "$build_dir"
mkdir -p "$build_dir/rtl" "$build_dir/mutant/rtl"
cp "$root"/rtl/*.sv "$build_dir/rtl/"
cp "$root"/rtl/*.sv "$build_dir/mutant/rtl/"
sed -i "${line}${expression}" "$build_dir/mutant/rtl/$file"
differences=$(diff "$root/rtl/$file" "$build_dir/mutant/rtl/$file" || true)
changed=$(grep -c '^[<>]' <<< "$differences" || true)
if [ "$changed" -ne 2 ]; then
    echo "FAIL scan_reopen: '$expression' on rtl/$file line $line changes $changed lines, not one"
    exit 1
fi
echo "scan_reopen: mutant of rtl/$file line $line"
grep '^[<>]' <<< "$differences" | sed 's/^/scan_reopen:   /'

python3 "$here/gen_scan_reopen.py" "$build_dir/case" || { echo "FAIL scan_reopen: case generation"; exit 1; }

# ---------------------------------------------------------------------------
# Builds, side by side
# ---------------------------------------------------------------------------

build() {
    local dir=$1
    ( cd "$dir" && verilator --binary --timing --build-jobs 4 --timescale 1ns/1ps \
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
if [ $status -ne 0 ]; then
    grep -h -m 10 "%Error" "$build_dir/build.log" "$build_dir/mutant/build.log" || true
    echo "FAIL scan_reopen: build (see $build_dir/build.log and $build_dir/mutant/build.log)"
    exit 1
fi
echo "scan_reopen: built in $(( $(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# Runs: the bench reads tests/cases/NAME from the project's root
# ---------------------------------------------------------------------------

case_name=$(realpath --relative-to="$root/tests/cases" "$build_dir/case/scan_reopen")
run() {
    local dir=$1
    ( cd "$root" && timeout 300 "$dir/obj_dir/bench" +test=pinholes +period_ns=8.585 +cases="$case_name" \
        +verilator+seed+1 > "$dir/run.log" 2>&1 )
}
rtl_status=0
run "$build_dir" || rtl_status=$?
mutant_status=0
run "$build_dir/mutant" || mutant_status=$?
grep -hE "^(ERROR|SUMMARY|BENCH)" "$build_dir/run.log" | sed 's/^/scan_reopen: RTL:    /'
grep -hE "^(ERROR|SUMMARY|BENCH)" "$build_dir/mutant/run.log" | sed 's/^/scan_reopen: mutant: /'

if [ $rtl_status -ne 0 ] || ! grep -q "^BENCH PASS" "$build_dir/run.log"; then
    echo "FAIL scan_reopen: the RTL fails the case (exit $rtl_status, see $build_dir/run.log)"
    exit 1
fi
if grep -q "^BENCH PASS" "$build_dir/mutant/run.log"; then
    echo "FAIL scan_reopen: the mutant passes the case, and survives"
    exit 1
fi
if ! grep -q "^BENCH FAIL" "$build_dir/mutant/run.log"; then
    echo "FAIL scan_reopen: the mutant's run ended without a verdict (exit $mutant_status, see $build_dir/mutant/run.log)"
    exit 1
fi
echo "PASS scan_reopen: the RTL passes the case and the mutant fails it"
