#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_sequencer_reset.sh   sequencer reset test on the RTL and mutant copies
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_sequencer_reset.sh [BUILD_DIR]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
build=${1:-build/unit_sequencer_reset}
rm -rf "$build"
mkdir -p "$build"

top=sequencer_reset_tb

# The RTL runs first and must pass. Each patch of tests/mutants changes the
# reset of ptap_we and must fail on the named output.
# name|patch|output that must be caught
copies=(
  "sequencer||"
  "99|tests/mutants/99.patch|ptap_we"
  "99_set|tests/mutants/99_set.patch|ptap_we"
)

# The sequencer follows LANES, so every copy runs with the released package
# and with the derivative's.
sizes=(
  "10|rtl/npdfe_pkg.sv|"
  "12|rtl/npdfe_long_pkg.sv|_long"
)

runs=0
failed=0

for size in "${sizes[@]}"; do
  IFS='|' read -r lanes package suffix <<< "$size"
  for entry in "${copies[@]}"; do
    IFS='|' read -r name patch output <<< "$entry"
    label="$name$suffix"
    directory="$build/$label"
    mkdir -p "$directory"
    runs=$((runs + 1))

    # Copy
    mkdir -p "$directory/rtl"
    cp rtl/npdfe_sequencer.sv "$directory/rtl/"
    if [ -n "$patch" ]; then
      if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d "$directory" < "$patch" \
           || cmp -s rtl/npdfe_sequencer.sv "$directory/rtl/npdfe_sequencer.sv"; then
        echo "$label: $patch does not apply or changes nothing"
        failed=$((failed + 1))
        continue
      fi
    fi

    # Build and run
    if [ ! -f "$package" ] || ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
         --build-jobs 4 --top-module "$top" --Mdir "$directory/obj" -o "$top" \
         "$package" "$directory/rtl/npdfe_sequencer.sv" tests/unit/sequencer_reset_tb.sv \
         > "$directory/build.log" 2>&1; then
      echo "$label: build failed, see $directory/build.log"
      failed=$((failed + 1))
      continue
    fi
    log="$directory/run.log"
    start=$(date +%s%N)
    "$directory/obj/$top" > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)

    # Verdict
    if [ -z "$patch" ]; then
      if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'ERROR\|%Error' "$log"; then
        printf '%-14s %2s lanes  pass, as expected  %4d ms\n' "$label" "$lanes" "$milliseconds"
      else
        printf '%-14s %2s lanes  FAIL, see %s\n' "$label" "$lanes" "$log"
        grep -m 3 'ERROR\|%Error' "$log"
        failed=$((failed + 1))
      fi
    elif [ "$last" = "BENCH FAIL" ] && grep -q "ERROR .*: $output is 1" "$log"; then
      printf '%-14s %2s lanes  fails, as expected  %4d ms\n' "$label" "$lanes" "$milliseconds"
      grep -m 2 "ERROR .*: $output is 1" "$log" | sed 's/^/               /'
    else
      printf '%-14s %2s lanes  NOT CAUGHT, see %s\n' "$label" "$lanes" "$log"
      failed=$((failed + 1))
    fi
  done
done

echo "$failed of $runs runs not as expected"
[ "$failed" -eq 0 ] && [ "$runs" -eq $((${#sizes[@]} * ${#copies[@]})) ]
