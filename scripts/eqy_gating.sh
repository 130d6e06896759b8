#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eqy_gating.sh: new RTL against the release, gates as enables
# ---------------------------------------------------------------------------
#
# usage: eqy_gating.sh [-o build_dir] [-n source_root] [-r release]
#                      [-j jobs] [-t seconds]
#
# Without -n the checkout's design.json and RTL are the new design. Every
# wid_clock_gate is read as a black box and modelled by eqy_gating.py as a
# register enable with test_mode and scan_en at 0, so no kit cell is read.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)

build_dir="$root/build/eqy"
source_root="$root"
release=2309f38
jobs=4
limit=3600
while getopts "o:n:r:j:t:" option; do
    case $option in
        o) build_dir=$(realpath -m "$OPTARG") ;;
        n) source_root=$(realpath -m "$OPTARG") ;;
        r) release=$OPTARG ;;
        j) jobs=$OPTARG ;;
        t) limit=$OPTARG ;;
        *) echo "usage: $0 [-o build_dir] [-n source_root] [-r release] [-j jobs] [-t seconds]"; exit 2 ;;
    esac
done

fail() {
    echo "FAIL eqy_gating: $*"
    exit 1
}

held=(test_mode scan_en)
sram_libs="${EQY_SRAM_LIBS:-${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib}"
template="$here/eqy_gating.eqy"
model="$here/eqy_gating.py"
for file in "$template" "$model"; do
    [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build_dir"
cd "$build_dir" || fail "cannot enter $build_dir"
rm -rf release new work
start=$(date +%s)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

mkdir -p release/source new/source
git -C "$root" archive "$release" rtl design.json | tar -x -C release/source \
    || fail "release $release cannot be read from git"

[ -f "$source_root/design.json" ] || fail "missing $source_root/design.json"
mapfile -t new_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$source_root/design.json")
[ ${#new_files[@]} -gt 0 ] || fail "$source_root/design.json lists no RTL"
cp "$source_root/design.json" new/source/
for file in "${new_files[@]}"; do
    [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
    mkdir -p "new/source/$(dirname "$file")"
    cp "$source_root/$file" "new/source/$file"
done

# The gate is a black box with the wrapper's ports, so no kit cell is read
cat > wid_clock_gate_box.v <<'EOF'
module wid_clock_gate (input clk, input enable, input test_enable, output gclk);
endmodule
EOF

# ---------------------------------------------------------------------------
# Read and model each design
# ---------------------------------------------------------------------------

read_design() {
    local side=$1 label=$2
    local design="$side/source/design.json"
    local top files macros file macro

    [ -f "$design" ] || fail "missing $design"
    top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") \
        || fail "$design gives no top"
    mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
    mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("macros", [])))' "$design")

    local libs=() sources=()
    for macro in "${macros[@]}"; do
        [ -n "$macro" ] || continue
        file="$sram_libs/${macro}_typ_1p20V_25C.lib"
        [ -f "$file" ] || fail "missing $file"
        libs+=("$file")
    done
    for file in "${files[@]}"; do
        [ -f "$side/source/$file" ] || fail "missing $side/source/$file"
        [ "$(basename "$file")" = wid_clock_gate.sv ] || sources+=("$side/source/$file")
    done
    [ ${#sources[@]} -gt 0 ] || fail "$design lists no RTL"

    {
        echo "read_verilog -lib $build_dir/wid_clock_gate_box.v"
        for file in "${libs[@]}"; do
            echo "read_liberty -lib $file"
        done
        echo "read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions -j $jobs --top $top ${sources[*]}"
        echo "setattr -unset init"
        echo "hierarchy -check -top $top"
        echo "proc"
        echo "memory_collect"
        echo "memory_map"
        echo "write_json $side/read.json"
    } > "$side/read.ys"

    timeout 600 yosys -q -l "$side/read.log" "$side/read.ys" > /dev/null 2>&1 \
        || fail "$label RTL does not elaborate, see $build_dir/$side/read.log"
    echo "$top" > "$side/top"
}

# One step of the model script, its own error line giving the reason
run_model() {
    local log=$1 status reason
    shift
    timeout 600 python3 "$model" "$@" > "$log" 2>&1
    status=$?
    grep -v '^error: ' "$log"
    reason=$(sed -n 's/^error: //p' "$log")
    [ $status -eq 0 ] || fail "${reason:-$1 stopped with exit $status, see $build_dir/$log}"
}

read_design release "release $release"
read_design new "new RTL"
[ "$(cat release/top)" = "$(cat new/top)" ] || fail "the tops differ: $(cat release/top), $(cat new/top)"
top=$(cat new/top)

# A module whose ports change is proved as part of its parent, because a
# port that one design lacks cannot be matched.
run_model interfaces.log interfaces release/read.json new/read.json release/kept.json new/kept.json --top "$top"

hold=()
for name in "${held[@]}"; do
    hold+=(--hold "$name")
done
for side in release new; do
    printf '%s\n' "read_json $side/kept.json" "flatten" "setattr -mod -unset keep_hierarchy" \
        "hierarchy -check -top $top" "opt_clean" "write_json $side/flat.json" > "$side/flatten.ys"
    timeout 600 yosys -q -l "$side/flatten.log" "$side/flatten.ys" > /dev/null 2>&1 \
        || fail "$side design cannot be flattened where its ports change, see $build_dir/$side/flatten.log"
    label="new RTL"
    [ $side = new ] || label="release $release"
    run_model "$side/model.log" model "$side/flat.json" "$side/model.json" --top "$top" "${hold[@]}" --label "$label"
done

run_model clocks.log clocks release/model.json new/model.json
read_seconds=$(( $(date +%s) - start ))

# ---------------------------------------------------------------------------
# EQY
# ---------------------------------------------------------------------------

sed -e "s#@RELEASE_JSON@#$build_dir/release/model.json#" -e "s#@NEW_JSON@#$build_dir/new/model.json#" \
    -e "s#@TOP@#$top#" "$template" > eqy_gating.eqy

# EQY runs its proofs under make in a session of their own, so a time-out
# stops and ends the whole process tree by id rather than by group.
tree() {
    local child
    echo "$1"
    for child in $(pgrep -P "$1"); do
        tree "$child"
    done
}

stop_tree() {
    local pids
    pids=$(tree "$1")
    kill -STOP $pids 2> /dev/null
    kill -KILL $pids $(for pid in $pids; do pgrep -P "$pid"; done) 2> /dev/null
}

eqy_start=$(date +%s)
eqy -f -j "$jobs" -d "$build_dir/work" eqy_gating.eqy > eqy.log 2>&1 &
eqy_pid=$!
trap 'stop_tree $eqy_pid; exit 1' INT TERM
timed_out=0
while kill -0 $eqy_pid 2> /dev/null; do
    if [ $(( $(date +%s) - eqy_start )) -ge "$limit" ]; then
        stop_tree $eqy_pid
        timed_out=1
        break
    fi
    sleep 2
done
{ wait $eqy_pid; } 2> /dev/null
eqy_status=$?
trap - INT TERM
eqy_seconds=$(( $(date +%s) - eqy_start ))
echo "eqy_gating: read and model $read_seconds s, EQY $eqy_seconds s with $jobs jobs"

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

targets=work/summary_targets.list
if [ ! -s "$targets" ]; then
    [ $timed_out -eq 0 ] || fail "EQY timed out after $limit s before its proofs"
    reason=$(grep -o 'ERROR: .*' eqy.log | tail -1)
    fail "EQY stopped before its proofs (exit $eqy_status): ${reason:-see $build_dir/eqy.log}"
fi

total=0
proved=0
open=()
while read -r target; do
    total=$(( total + 1 ))
    partition=${target#strategies/}
    partition=${partition%%/*}
    # a partition that one strategy proves is proved, whatever the others say
    words=$(cat work/strategies/"$partition"/*/status 2> /dev/null | awk '{ print $1 }')
    word=
    for candidate in PASS FAIL UNKNOWN TIMEOUT ERROR; do
        if grep -qx "$candidate" <<< "$words"; then
            word=$candidate
            break
        fi
    done
    case $word in
        PASS)    proved=$(( proved + 1 )); continue ;;
        FAIL)    reason="not equivalent" ;;
        UNKNOWN) reason="unproven" ;;
        TIMEOUT) reason="timed out" ;;
        ERROR)   reason="error" ;;
        *)       reason="not run" ;;
    esac
    open+=("${partition#"$top".} ($reason)")
done < "$targets"

modules=$(awk '{ print $1 }' work/partition.list | sort -u | wc -l)
echo "eqy_gating: $proved of $total partitions proved in $modules modules"
run_model modules.log modules new/model.json work/partition.list
for line in "${open[@]:0:10}"; do
    echo "eqy_gating: open: $line"
done

[ $timed_out -eq 0 ] || fail "EQY timed out after $limit s with $proved of $total partitions proved"
if [ ${#open[@]} -gt 0 ]; then
    listed=$(printf '%s, ' "${open[@]:0:4}")
    fail "${#open[@]} of $total partitions not proved: ${listed%, }"
fi
[ $eqy_status -eq 0 ] && [ -f work/PASS ] || fail "EQY stopped with exit $eqy_status, see $build_dir/eqy.log"

echo "PASS eqy_gating: $total partitions in $modules modules, $(( $(date +%s) - start )) s"
