#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_antenna_strict.sh: kit antenna deck, drivers joined low only
# ---------------------------------------------------------------------------
#
# usage: check_antenna_strict.sh -g gds [-t top_cell] [-j threads] -o build_dir

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
gds=""
top="hurghada_wid"
threads=4
build_dir=""

usage="usage: $0 -g gds [-t top_cell] [-j threads] -o build_dir"
while getopts "g:t:j:o:" option; do
    case $option in
        g) gds=$OPTARG ;;
        t) top=$OPTARG ;;
        j) threads=$OPTARG ;;
        o) build_dir=$(realpath -m "$OPTARG") ;;
        *) echo "$usage"; echo "FAIL antenna_strict: bad option"; exit 2 ;;
    esac
done
[ -n "$gds" ] && [ -n "$build_dir" ] || { echo "$usage"; echo "FAIL antenna_strict: missing option"; exit 2; }

command -v klayout > /dev/null || { echo "FAIL antenna_strict: klayout is not installed"; exit 1; }
[ -r "$gds" ] || { echo "FAIL antenna_strict: cannot read $gds"; exit 1; }
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -r "$decks/antenna.drc" ] || { echo "FAIL antenna_strict: no antenna deck in $decks"; exit 1; }

rm -rf "$build_dir"
mkdir -p "$build_dir"

# Strict copy of the deck
# A diode or driver protects a gate only on the layers at and above the
# metal that joins it, and the deck's own diode flag is dropped. Each of
# the four edits must land, or the copy is the plain deck.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$build_dir/strict.drc"
edited=$(diff "$decks/antenna.drc" "$build_dir/strict.drc" | grep -c '^>' || true)
if [ "$edited" -ne 4 ]; then
    echo "FAIL antenna_strict: the strict edits changed $edited lines of the kit's deck, not 4"
    exit 1
fi

# Deck run
echo "antenna_strict: $gds, top cell $top, $threads threads"
start=$(date +%s)
if ! klayout -b -r "$build_dir/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
        -rd report="$build_dir/antenna.lyrdb" -rd threads="$threads" > "$build_dir/deck.log" 2>&1; then
    echo "FAIL antenna_strict: the deck stopped, see $build_dir/deck.log"
    exit 1
fi
echo "antenna_strict: deck took $(( $(date +%s) - start )) s"
grep -q 'Executing rule Ant.i' "$build_dir/deck.log" || {
    echo "FAIL antenna_strict: the deck did not reach its last rule, see $build_dir/deck.log"; exit 1; }

python3 "$here/antenna_markers.py" "$build_dir/antenna.lyrdb" | tee "$build_dir/markers.txt"
