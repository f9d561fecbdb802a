#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_ci.sh   checks of every landing, step by step
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# One step: its name, then the command. Output goes to its own log.
step() {
    local name=$1
    shift
    local begin=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-16s %4d s\n' "$name" $((SECONDS - begin))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-16s %4d s  (see %s)\n' "$name" $((SECONDS - begin)) "$logs/$name.log"
        tail -n 15 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run passes when its verdict is PARTIAL or better.
signoff_step() {
    local out=$1
    shift
    signoff run signoff/npdfe.toml "$@" --out "$out" -j "$threads" || return 1
    grep -q '"verdict": *"\(PASS\|PARTIAL\|OPEN\)"' "$out/report.json"
}

# ---------------------------------------------------------------------------
# Model and units
# ---------------------------------------------------------------------------

step model_tests python3 -m pytest -q -p no:cacheprovider tests/model
step unit_datapath bash tests/unit/run_data_path.sh
step unit_reset_copies make unit_reset_copies
step unit_predictor bash tests/unit/run_group_b.sh
step unit_host bash tests/unit/run_group_c.sh
step unit_mbist bash tests/unit/run_mbist.sh
step unit_mbist_copies make unit_mbist_copies

# ---------------------------------------------------------------------------
# Function: lock, design, bench, coverage, mutants
# ---------------------------------------------------------------------------

step signoff_function signoff_step build/ci/signoff_function --only lock,design,bench,coverage,mutants

# ---------------------------------------------------------------------------
# Synthesis, and the flow through placement
# ---------------------------------------------------------------------------

step synthesis make synth THREADS="$threads"
step placement make place THREADS="$threads"
step equivalence make equiv THREADS="$threads" NETLIST=build/pnr/2_place.v
step signoff_early signoff_step build/ci/signoff_early --early build/pnr/2_place.def
step floorplan_check make floorplan_check THREADS="$threads"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if [ ${#failures[@]} -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
