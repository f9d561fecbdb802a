#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_group_b.sh   unit tests of predictor, training control and output
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_group_b.sh [BUILD_DIR]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
build=${1:-build/unit_b}
mkdir -p "$build"

passed=0
failed=0

# name, top, sources
benches=(
  "pred pred_tb rtl/npdfe_pkg.sv rtl/npdfe_predictor.sv tests/unit/pred_tb.sv"
  "training training_tb rtl/npdfe_pkg.sv rtl/npdfe_training.sv tests/unit/training_tb.sv"
  "output output_tb rtl/npdfe_output.sv tests/unit/output_tb.sv"
)

for entry in "${benches[@]}"; do
  read -r name top sources <<< "$entry"
  missing=0
  for file in $sources; do
    if [ ! -f "$file" ]; then
      echo "$name: missing source $file"
      missing=1
    fi
  done
  if [ "$missing" -ne 0 ]; then
    failed=$((failed + 1))
    continue
  fi

  directory="$build/$name"
  rm -rf "$directory"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
       --build-jobs 4 --top-module "$top" --Mdir "$directory" -o "$top" \
       $sources > "$build/$name.build.log" 2>&1; then
    echo "$name: build failed, see $build/$name.build.log"
    failed=$((failed + 1))
    continue
  fi

  for seed in 1 2; do
    log="$build/$name.seed$seed.log"
    start=$(date +%s%N)
    "$directory/$top" "+seed=$seed" > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'ERROR\|Assertion failed\|%Error' "$log"; then
      printf '%-10s seed %s  pass  %6d ms\n' "$name" "$seed" "$milliseconds"
      passed=$((passed + 1))
    else
      printf '%-10s seed %s  FAIL  %6d ms, see %s\n' "$name" "$seed" "$milliseconds" "$log"
      grep -m 5 'ERROR\|Assertion\|%Error' "$log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
