#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_ports.sh: port-level tests for each SCALES
# ---------------------------------------------------------------------------
#
# usage: run_ports.sh [-r rtl_dir] [-s "scales ..."] [-t "test ..."] [-o build_dir]

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

rtl_dir="$root/rtl"
scales_list="2 4"
tests="record_gap status_powerup update_in_reset"
build_dir="$root/build/ports"

usage="usage: $0 [-r rtl_dir] [-s \"scales ...\"] [-t \"test ...\"] [-o build_dir]"
while getopts "r:s:t:o:" option; do
    case $option in
        r) rtl_dir=$(realpath -m "$OPTARG") ;;
        s) scales_list=$OPTARG ;;
        t) tests=$OPTARG ;;
        o) build_dir=$(realpath -m "$OPTARG") ;;
        *) echo "$usage"; echo "FAIL ports: bad option"; exit 2 ;;
    esac
done

for tool in verilator python3; do
    command -v $tool > /dev/null || { echo "FAIL ports: $tool is not installed"; exit 1; }
done
[ -f "$rtl_dir/hurghada_wid.sv" ] || { echo "FAIL ports: no hurghada_wid.sv in $rtl_dir"; exit 1; }
for test in $tests; do
    case $test in
        record_gap|status_powerup|update_in_reset) ;;
        *) echo "FAIL ports: unknown test $test"; exit 2 ;;
    esac
done

# Power-up captures: seeds of the random initial state, ring edges after
# the ring reset's release
powerup_seeds="1 2 3 4"
powerup_edges="3 5 9"

rm -rf "$build_dir"
mkdir -p "$build_dir"
echo "ports: RTL $rtl_dir, SCALES $scales_list, tests $tests"

# ---------------------------------------------------------------------------
# Model records and builds, one per SCALES, side by side
# ---------------------------------------------------------------------------

for scales in $scales_list; do
    mkdir -p "$build_dir/scales_$scales"
    python3 "$here/gen_ports.py" "$build_dir/scales_$scales/cases" "$scales" \
        || { echo "FAIL ports: model records for SCALES $scales"; exit 1; }
done

build() {
    local dir=$1
    local scales=$2
    ( cd "$dir" && verilator --binary --timing --build-jobs 2 --timescale 1ns/1ps --assert \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
        --top-module tb_ports -GSCALES="$scales" -o bench -I"$rtl_dir" \
        "$root/tests/bist/bist_monitor_pkg.sv" "$root/tests/bist/bist_sram_model.sv" \
        "$root"/tests/bist/RM_IHPSG13_1P_*.sv "$root/tests/scan/sg13g2_slgcp_1.v" \
        "$rtl_dir"/*.sv "$here/tb_ports.sv" > build.log 2>&1 )
}

start=$(date +%s)
pids=()
for scales in $scales_list; do
    build "$build_dir/scales_$scales" "$scales" & pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
    for scales in $scales_list; do
        grep -h -m 10 "%Error" "$build_dir/scales_$scales/build.log" || true
    done
    echo "FAIL ports: build (see $build_dir/scales_*/build.log)"
    exit 1
fi
echo "ports: built in $(( $(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run passes with BENCH PASS, exit 0 and no assertion or other error
# from the simulator.
run() {
    local dir=$1
    local log=$2
    shift 2
    ( cd "$root" && timeout 600 "$dir/obj_dir/bench" "$@" > "$log" 2>&1 )
    local code=$?
    [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "%Error\|%Fatal\|Assertion failed" "$log"
}

failed=0
for scales in $scales_list; do
    dir="$build_dir/scales_$scales"
    cases="$dir/cases"
    for test in $tests; do
        start=$(date +%s)
        logs=()
        verdict=0
        case $test in
            record_gap)
                log="$dir/record_gap.log"; logs+=("$log")
                run "$dir" "$log" +test=record_gap +seed=1 +gap_case="$cases/gap" +watchdog_us=8000 || verdict=1
                ;;
            update_in_reset)
                log="$dir/update_in_reset.log"; logs+=("$log")
                run "$dir" "$log" +test=update_in_reset +seed=1 +reload_case="$cases/reload" +watchdog_us=3000 \
                    || verdict=1
                ;;
            status_powerup)
                for seed in $powerup_seeds; do
                    for edge in $powerup_edges; do
                        log="$dir/status_powerup_seed${seed}_edge${edge}.log"; logs+=("$log")
                        run "$dir" "$log" +test=status_powerup +seed="$seed" +capture_edge="$edge" \
                            +verilator+rand+reset+2 +verilator+seed+"$seed" +watchdog_us=200 || verdict=1
                    done
                    log="$dir/status_powerup_seed${seed}_update.log"; logs+=("$log")
                    run "$dir" "$log" +test=status_powerup +seed="$seed" +first_update=1 \
                        +verilator+rand+reset+2 +verilator+seed+"$seed" +watchdog_us=200 || verdict=1
                done
                ;;
        esac
        seconds=$(( $(date +%s) - start ))
        bad=0
        for log in "${logs[@]}"; do
            name=$(basename "$log" .log)
            if [ $test = status_powerup ]; then
                grep -h "^NOTE .*: \(capture at\|after an update at\) ring edge" "$log" | sed "s|^|ports: $name scales $scales: |"
                shown=3
            else
                grep -h "^NOTE" "$log" | sed "s|^|ports: $name scales $scales: |"
                shown=8
            fi
            grep -h -m $shown -E "^ERROR|%Error|Assertion failed" "$log" | sed "s|^|ports: $name scales $scales: |"
            grep -q "^BENCH PASS" "$log" && ! grep -q "%Error\|%Fatal\|Assertion failed" "$log" || bad=$((bad + 1))
        done
        echo "ports: $test scales $scales: ${#logs[@]} runs in $seconds s"
        if [ $verdict -eq 0 ] && [ $bad -eq 0 ]; then
            echo "PASS ports $test scales $scales"
        else
            failed=1
            echo "FAIL ports: $test scales $scales: $bad of ${#logs[@]} runs failed, see $dir/$test*.log"
        fi
    done
done

exit $failed
