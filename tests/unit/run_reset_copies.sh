#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_reset_copies.sh   FFE bank copies without resets, expected to fail
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_reset_copies.sh [BUILD_DIR]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
build=${1:-build/unit_reset_copies}
rm -rf "$build"
mkdir -p "$build"

bank=rtl/npdfe_ffe_bank.sv
top=ffe_retime_tb

# Each copy deletes the named registers' lines from the reset branch, so
# that they keep their value through a reset. The bank itself runs first
# and must pass.
# name|registers|sed script
copies=(
  "bank||"
  "load_q|load_q|/^ *load_q <= 1'b0;\$/d"
  "coef_q|coef_q|/^ *coef_q <= '0;\$/d"
  "samples|sample_low sample_high|/^ *sample_\\(low\\|high\\) <= '0;\$/d"
)

# The bank follows LANES, so every copy runs with the released package and
# with the derivative's, which keeps the package name.
sizes=(
  "10|rtl/npdfe_pkg.sv|"
  "12|rtl/npdfe_long_pkg.sv|_long"
)

runs=0
failed=0

for size in "${sizes[@]}"; do
  IFS='|' read -r lanes package suffix <<< "$size"
  if [ ! -f "$package" ]; then
    echo "missing package $package"
    failed=$((failed + ${#copies[@]}))
    runs=$((runs + ${#copies[@]}))
    continue
  fi

  for entry in "${copies[@]}"; do
    IFS='|' read -r name registers script <<< "$entry"
    label="$name$suffix"
    directory="$build/$label"
    mkdir -p "$directory"
    runs=$((runs + 1))

    # Copy
    copy="$directory/npdfe_ffe_bank.sv"
    sed -e "$script" "$bank" > "$copy"
    removed=$(( $(wc -l < "$bank") - $(wc -l < "$copy") ))
    expected=$(echo $registers | wc -w)
    if [ "$removed" -ne "$expected" ]; then
      echo "$label: the copy lost $removed lines, $expected expected"
      failed=$((failed + 1))
      continue
    fi

    # Build and run
    if ! verilator --binary --timing --assert -DFUNCTIONAL \
         -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
         --build-jobs 4 --top-module "$top" --Mdir "$directory/obj" -o "$top" \
         "$package" "$copy" tests/unit/npdfe_ffe_bank_release1_2.sv tests/unit/ffe_retime_tb.sv \
         > "$directory/build.log" 2>&1; then
      echo "$label: build failed, see $directory/build.log"
      failed=$((failed + 1))
      continue
    fi
    log="$directory/run.log"
    "$directory/obj/$top" > "$log" 2>&1
    status=$?

    # Verdict
    if [ -z "$registers" ]; then
      if [ "$status" -eq 0 ] && grep -q "^PASS $top" "$log" && ! grep -q 'FAIL\|%Error' "$log"; then
        printf '%-13s %2s lanes  pass, as expected\n' "$label" "$lanes"
      else
        printf '%-13s %2s lanes  FAIL, see %s\n' "$label" "$lanes" "$log"
        failed=$((failed + 1))
      fi
      continue
    fi
    caught=1
    grep -q "^FAIL $top" "$log" || caught=0
    for register in $registers; do
      grep -q " $register is [0-9a-fx]* during reset" "$log" || caught=0
    done
    if [ "$caught" -eq 1 ]; then
      printf '%-13s %2s lanes  fails, as expected: %s\n' "$label" "$lanes" \
        "$(grep "^FAIL $top" "$log" | sed "s/^FAIL $top: //")"
      grep -m 2 ' during reset' "$log" | sed 's/^/              /'
    else
      printf '%-13s %2s lanes  NOT CAUGHT, see %s\n' "$label" "$lanes" "$log"
      failed=$((failed + 1))
    fi
  done
done

echo "$failed of $runs runs not as expected"
[ "$failed" -eq 0 ] && [ "$runs" -eq $((2 * ${#copies[@]})) ]
