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

failed=0

for entry in "${copies[@]}"; do
  IFS='|' read -r name registers script <<< "$entry"
  directory="$build/$name"
  mkdir -p "$directory"

  # Copy
  copy="$directory/npdfe_ffe_bank.sv"
  sed -e "$script" "$bank" > "$copy"
  removed=$(( $(wc -l < "$bank") - $(wc -l < "$copy") ))
  expected=$(echo $registers | wc -w)
  if [ "$removed" -ne "$expected" ]; then
    echo "$name: the copy lost $removed lines, $expected expected"
    failed=$((failed + 1))
    continue
  fi

  # Build and run
  if ! verilator --binary --timing --assert -DFUNCTIONAL \
       -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --build-jobs 4 --top-module "$top" --Mdir "$directory/obj" -o "$top" \
       rtl/npdfe_pkg.sv "$copy" tests/unit/npdfe_ffe_bank_release1_2.sv tests/unit/ffe_retime_tb.sv \
       > "$directory/build.log" 2>&1; then
    echo "$name: build failed, see $directory/build.log"
    failed=$((failed + 1))
    continue
  fi
  log="$directory/run.log"
  "$directory/obj/$top" > "$log" 2>&1
  status=$?

  # Verdict
  if [ -z "$registers" ]; then
    if [ "$status" -eq 0 ] && grep -q "^PASS $top" "$log" && ! grep -q 'FAIL\|%Error' "$log"; then
      printf '%-8s pass, as expected\n' "$name"
    else
      printf '%-8s FAIL, see %s\n' "$name" "$log"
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
    printf '%-8s fails, as expected: %s\n' "$name" "$(grep "^FAIL $top" "$log" | sed "s/^FAIL $top: //")"
    grep -m 2 ' during reset' "$log" | sed 's/^/         /'
  else
    printf '%-8s NOT CAUGHT, see %s\n' "$name" "$log"
    failed=$((failed + 1))
  fi
done

echo "$failed of ${#copies[@]} runs not as expected"
[ "$failed" -eq 0 ]
