#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_bist_mutant.sh: planted-fault BIST run on a mutated RTL copy
# ---------------------------------------------------------------------------
#
# usage: run_bist_mutant.sh [-f file] [-l line] [-e sed_expression] [-o build_dir]
#
# The expression is applied to one line of a copy of rtl/ and must change
# that line and no other. The planted-fault BIST run (run_bist_fault.sh)
# then simulates the copy, and the mutant counts as caught only when that
# run fails on the fail bits that BIST reports. The default mutant inverts
# u_bist.is_write in the read enable, which the top-level testbench cannot
# catch: BIST then reads nothing, and every compare matches the data that
# the kit's macro model passes through on a write.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

file="wid_bist.sv"
line=186
expression='s/bist_ren  <= ~is_write;/bist_ren  <= is_write;/'
build_dir="$root/build/bist_mutant"

usage="usage: $0 [-f file] [-l line] [-e sed_expression] [-o build_dir]"
while getopts "f:l:e:o:" option; do
    case $option in
        f) file=$OPTARG ;;
        l) line=$OPTARG ;;
        e) expression=$OPTARG ;;
        o) build_dir=$(realpath -m "$OPTARG") ;;
        *) echo "$usage"; echo "FAIL bist_mutant: bad option"; exit 2 ;;
    esac
done

[ -f "$root/rtl/$file" ] || { echo "FAIL bist_mutant: missing rtl/$file"; exit 1; }

# ---------------------------------------------------------------------------
# Mutated copy
# ---------------------------------------------------------------------------

rm -rf "$build_dir"
mkdir -p "$build_dir/rtl"
cp "$root"/rtl/*.sv "$build_dir/rtl/"
sed -i "${line}${expression}" "$build_dir/rtl/$file"
differences=$(diff "$root/rtl/$file" "$build_dir/rtl/$file" || true)
changed=$(grep -c '^[<>]' <<< "$differences" || true)
if [ "$changed" -ne 2 ]; then
    echo "FAIL bist_mutant: '$expression' on rtl/$file line $line changes $changed lines, not one"
    exit 1
fi
echo "bist_mutant: rtl/$file line $line"
grep '^[<>]' <<< "$differences" | sed 's/^/bist_mutant:   /'

# ---------------------------------------------------------------------------
# Planted-fault run
# ---------------------------------------------------------------------------

status=0
"$here/run_bist_fault.sh" -r "$build_dir/rtl" -o "$build_dir/fault" > "$build_dir/fault.log" 2>&1 || status=$?
grep -E '^(not ok|FAIL|PASS)' "$build_dir/fault.log" | sed 's/^/bist_mutant:   /' || true

if [ $status -eq 0 ]; then
    echo "FAIL bist_mutant: the planted-fault run passes on the mutant, which survives"
    exit 1
fi
if ! grep -qE '^not ok +fail bits' "$build_dir/fault.log"; then
    echo "FAIL bist_mutant: the planted-fault run failed, but not on its fail bits (see $build_dir/fault.log)"
    exit 1
fi
echo "PASS bist_mutant: caught, BIST reports no fail bit for the planted fault"
