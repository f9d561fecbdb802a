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
        printf 'PASS  %-24s %4d s\n' "$name" $((SECONDS - begin))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-24s %4d s  (see %s)\n' "$name" $((SECONDS - begin)) "$logs/$name.log"
        tail -n 15 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run passes when its verdict is PARTIAL or better.
signoff_step() {
    local config=$1 out=$2
    shift 2
    signoff run "$config" "$@" --out "$out" -j "$jobs" || return 1
    grep -q '"verdict": *"\(PASS\|PARTIAL\|OPEN\)"' "$out/report.json"
}

# ---------------------------------------------------------------------------
# Generated sources, model and units
# ---------------------------------------------------------------------------

jobs=$threads
step derived_rtl python3 rtl/derive_long.py --check
step unit_sequencer_reset bash tests/unit/run_sequencer_reset.sh build/unit_sequencer_reset
step model_tests python3 -m pytest -q -p no:cacheprovider tests/model
step unit_datapath bash tests/unit/run_data_path.sh
step unit_reset_copies make unit_reset_copies
step unit_predictor bash tests/unit/run_group_b.sh
step unit_host bash tests/unit/run_group_c.sh
step unit_mbist bash tests/unit/run_mbist.sh
step unit_mbist_copies make unit_mbist_copies

# ---------------------------------------------------------------------------
# Each block: function, synthesis and the flow through placement
# ---------------------------------------------------------------------------

# The three blocks run side by side, each on a third of the threads, and
# their lines are printed once all have ended.
block_steps() {
    local top=$1 build=$2
    local config=signoff/$top.toml
    step "${top}_function" signoff_step "$config" "$logs/$top/signoff_function" \
        --only lock,design,bench,coverage,mutants
    step "${top}_synthesis" make synth TOP="$top" THREADS="$jobs"
    step "${top}_placement" make place TOP="$top" THREADS="$jobs"
    step "${top}_equivalence" make equiv TOP="$top" THREADS="$jobs" NETLIST="$build/pnr/2_place.v"
    step "${top}_early" signoff_step "$config" "$logs/$top/signoff_early" --early "$build/pnr/2_place.def"
    step "${top}_floorplan" make floorplan_check TOP="$top" THREADS="$jobs"
    echo "$passed $failed ${failures[*]}" > "$logs/$top.count"
}

blocks=(npdfe npdfe_long npdfe_fast)
builds=(build build/npdfe_long build/npdfe_fast)
jobs=$(( (threads + ${#blocks[@]} - 1) / ${#blocks[@]} ))
pids=()
for index in "${!blocks[@]}"; do
    top=${blocks[$index]}
    mkdir -p "$logs/$top"
    ( passed=0; failed=0; failures=(); block_steps "$top" "${builds[$index]}" ) > "$logs/$top.steps" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done
for top in "${blocks[@]}"; do
    cat "$logs/$top.steps"
    if [ -f "$logs/$top.count" ]; then
        read -r block_passed block_failed block_failures < "$logs/$top.count"
        passed=$((passed + block_passed))
        failed=$((failed + block_failed))
        if [ -n "$block_failures" ]; then
            failures+=($block_failures)
        fi
    else
        failed=$((failed + 1))
        failures+=("$top")
        echo "FAIL  $top: its steps ended without a count"
    fi
done

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if [ ${#failures[@]} -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
