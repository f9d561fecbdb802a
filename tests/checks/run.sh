#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   spare-cell checks on good and broken layout copies
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

threads=${THREADS:-4}
placed_def=${PLACED_DEF:-build/pnr/2_place.def}
final_def=${FINAL_DEF:-build/pnr/6_final.def}
eco_def=${ECO_DEF:-build/eco/6_final.def}
placed_netlist=${PLACED_NETLIST:-build/pnr/2_place.v}
cases=${CASES:-build/spare_cases}
logs=$cases/logs
mkdir -p "$logs"
passed=0
failed=0

# One case: the verdict wanted, a phrase of its report, its name, the command
expect() {
    local wanted=$1 phrase=$2 name=$3
    shift 3
    local verdict=pass
    "$@" > "$logs/$name.log" 2>&1 || verdict=fail
    local line
    line=$(grep -m 1 -F -- "$phrase" "$logs/$name.log" | sed 's/^ *//' | cut -c 1-96)
    if [ "$verdict" = "$wanted" ] && [ -n "$line" ]; then
        passed=$((passed + 1))
        printf 'ok   %-20s %s  %s\n' "$name" "$verdict" "$line"
    else
        failed=$((failed + 1))
        printf 'BAD  %-20s %s, wanted %s with "%s" (see %s)\n' "$name" "$verdict" "$wanted" "$phrase" \
            "$logs/$name.log"
    fi
}

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

# The LEF files that make spares reads
lefs=$(make -s -n --no-print-directory spares | grep -o -e '--lef [^ ]*' | tr '\n' ' ')
# shellcheck disable=SC2086
python3 tests/checks/spare_cases.py --placed "$placed_def" --final "$final_def" --eco "$eco_def" \
    --netlist "$placed_netlist" $lefs --out "$cases" || exit 1
# shellcheck source=/dev/null
. "$cases/names.sh"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

spares() {
    make -s --no-print-directory spares OWN_SPARES_PLACED="$cases/$1" OWN_SPARES_FINAL="$cases/$2" \
        OWN_SPARES_USED="${3:-}"
}

expect pass "OWN PASS spares"          spares_good      spares placed.def final.def
expect pass "OWN PASS spares"          spares_eco       spares placed.def eco.def
expect fail "no spare cells"           spares_none      spares placed.def final_none.def
expect fail "is missing"               spares_missing   spares placed.def absent.def
expect fail "moved from"               spares_moved     spares placed.def final_moved.def
expect fail "resized from"             spares_resized   spares placed.def final_resized.def
expect fail "$REMOVED removed"         spares_removed   spares placed.def final_removed.def
expect fail "wanted FIXED"             spares_status    spares placed.def final_status.def
expect fail "/Y drives"                spares_output    spares placed.def final_output.def
expect fail "driven by"                spares_input     spares placed.def final_input.def
expect fail "not a spare input"        spares_tie       spares placed.def final_tie.def
expect fail "not on a clock: tie net"  spares_clock     spares placed.def final_clock_tie.def
expect fail "the contract's mix"       spares_short     spares placed_short.def final_short.def
expect pass "1 free to rewire"         spares_used      spares placed.def final_input.def "$REWIRED"
expect fail "moved from"               spares_used_move spares placed.def final_moved.def "$MOVED"
expect fail "names no spare"           spares_used_typo spares placed.def final.def spare_99_inv_9

# ---------------------------------------------------------------------------
# ECO change count
# ---------------------------------------------------------------------------

eco_count() {
    make -s --no-print-directory eco_count ECO_COUNT_CONSUMER="$cases/final.def" ECO_COUNT_DEF="$cases/$1"
}

expect pass "OWN PASS eco_count"       eco_good         eco_count eco.def
expect fail "$REWIRED used differently" eco_input     eco_count eco_input.def
expect fail "differently, its pins on" eco_output       eco_count eco_output.def
expect fail "differently, its net"     eco_tie          eco_count eco_tie.def
expect fail "$MOVED moved"             eco_moved        eco_count eco_moved.def
expect fail "$RESIZED resized"         eco_resized      eco_count eco_resized.def
expect fail "$REMOVED removed"         eco_removed      eco_count eco_removed.def

# A spare used in both revisions must be used alike
eco_count_from() {
    make -s --no-print-directory eco_count ECO_COUNT_CONSUMER="$cases/$1" ECO_COUNT_DEF="$cases/$2"
}

expect pass "510: 1 used alike in both" eco_alike        eco_count_from final_input.def final_input.def
expect fail "$REWIRED used differently" eco_unlike    eco_count_from final_input.def final.def

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

floorplan_check() {
    make -s --no-print-directory floorplan_check FLOORPLAN_CHECK_DEF="$cases/$1"
}

scan_shift() {
    make -s --no-print-directory scan_shift THREADS="$threads" OWN_LAYOUT_NETLIST="$cases/$1" \
        OWN_DIR="$cases/scan_${1%.v}"
}

expect pass "spare flops: "            floorplan_good   floorplan_check placed.def
expect fail "spare flops off the"      floorplan_chain  floorplan_check placed_chained.def
expect fail "every scan flop on a"     floorplan_extra  floorplan_check placed_extra.def
expect pass "OWN PASS scan_shift"      scan_good        scan_shift placed.v
expect fail "spare flops on a chain"   scan_chain       scan_shift placed_chained.v
expect fail "flops on no chain"        scan_extra       scan_shift placed_extra.v

echo "$passed as expected, $failed not"
[ "$failed" -eq 0 ]
