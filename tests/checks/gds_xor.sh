#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# gds_xor.sh   mask-layer check on altered GDS copies
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

consumer_gds=${CONSUMER_GDS:-build/pnr/6_final.gds}
automotive_gds=${AUTOMOTIVE_GDS:-build/eco/6_final.gds}
cases=${CASES:-build/gds_xor_cases}
python=${PYTHON_EXE:-python3}
logs=$cases/logs
mkdir -p "$logs"
passed=0
failed=0

# One case: the verdict wanted, its name, the base and new GDS, then the
# phrases that its output must hold
expect() {
    local wanted=$1 name=$2 base=$3 new=$4
    shift 4
    local begin=$SECONDS verdict=pass
    make -s --no-print-directory gds_xor GDS_XOR_BASE="$base" GDS_XOR_NEW="$new" \
        GDS_XOR_REPORT="$cases/$name.txt" > "$logs/$name.log" 2>&1 || verdict=fail
    local missing=()
    local phrase
    for phrase in "$@"; do
        grep -q -F -- "$phrase" "$logs/$name.log" || missing+=("$phrase")
    done
    local line
    line=$(grep -m 1 "^OWN " "$logs/$name.log" | cut -c 1-110)
    if [ "$verdict" = "$wanted" ] && [ -n "$line" ] && [ ${#missing[@]} -eq 0 ]; then
        passed=$((passed + 1))
        printf 'ok   %-10s %4d s  %s\n' "$name" $((SECONDS - begin)) "$line"
    else
        failed=$((failed + 1))
        printf 'BAD  %-10s %4d s  %s, wanted %s, missing "%s" (see %s)\n' "$name" $((SECONDS - begin)) \
            "$verdict" "$wanted" "${missing[*]:-}" "$logs/$name.log"
    fi
}

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

"$python" tests/checks/gds_xor_cases.py --gds "$consumer_gds" --out "$cases" > "$logs/cases.log" 2>&1 \
    || { tail -n 5 "$logs/cases.log"; exit 1; }
# shellcheck source=/dev/null
. "$cases/names.sh"
copy() {
    echo "$cases/$1.gds"
}

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

expect fail inputs   "$consumer_gds" "$(copy absent)"   "is missing"
expect fail text     "$consumer_gds" "$(copy text)"     "cannot read new"
expect fail renamed  "$consumer_gds" "$(copy renamed)"  "has no top cell npdfe"
expect fail stranger "$consumer_gds" "$(copy stranger)" "cannot be classified" "$STRANGER"
expect pass same     "$consumer_gds" "$(copy same)"     "no layer and no placed cell differs"
expect pass metal2   "$consumer_gds" "$(copy metal2)"   "1 metal, via or fill layer changed (Metal2.drawing)"
expect pass wiring   "$consumer_gds" "$(copy wiring)"   "Via1.drawing" "Metal3.filler" "30/22    fill"
expect fail moved    "$consumer_gds" "$(copy moved)"    "Activ.drawing" "GatPoly.drawing" "Cont.drawing" \
    "moved: $MOVED " "instances moved 1"
expect fail pin      "$consumer_gds" "$(copy pin)"      "1 frozen layer differs (Metal3.pin)"
expect fail label    "$consumer_gds" "$(copy label)"    "1 frozen layer differs (Metal3.text)"
expect fail release  "$consumer_gds" "$automotive_gds"  "Activ.drawing" "GatPoly.drawing" "instances added"

echo "$passed as expected, $failed not"
[ "$failed" -eq 0 ]
