#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_mbist_copies.sh   self-test copies with unsafe enables, expected to fail
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_mbist_copies.sh [BUILD_DIR]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
build=${1:-build/unit_mbist_copies}
rm -rf "$build"
mkdir -p "$build"

# Each copy of rtl/ changes one file so that a macro's BIST enable can
# change while its clock runs. The unit test must fail on each, with its
# check of the enables.
# name|file|changed lines|sed script
copies=(
  "gates_open|npdfe_mbist.sv|1|s/^\( *assign ram_clock_enable = \).*/\1'1;/"
  "enable_on_request|npdfe_mbist.sv|1|s/^\( *assign ram_bist_en = \)enable_first/\1request/"
  "ungated_macro|npdfe_sram_sp.sv|2|s/^\( *\.A_\(BIST_\)\?CLK *\)(ram_clk)/\1(clk)/"
)

failed=0

for entry in "${copies[@]}"; do
  IFS='|' read -r name file lines script <<< "$entry"
  directory="$build/$name"
  mkdir -p "$directory"

  # Copy
  cp -r rtl "$directory/rtl"
  sed -e "$script" "rtl/$file" > "$directory/rtl/$file"
  changed=$(diff "rtl/$file" "$directory/rtl/$file" | grep -c '^<')
  if [ "$changed" -ne "$lines" ]; then
    echo "$name: $changed lines changed in $file, $lines expected"
    failed=$((failed + 1))
    continue
  fi

  # Unit test on the copy
  bash tests/unit/run_mbist.sh "$directory/unit" "$directory/rtl" > "$directory/unit.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q 'BIST enable changed' "$directory/unit/run0.log"; then
    printf '%-18s fails, as expected\n' "$name"
    grep -m 2 'BIST enable changed' "$directory/unit/run0.log" | sed 's/^/                   /'
  else
    printf '%-18s NOT CAUGHT, see %s\n' "$name" "$directory/unit.log"
    failed=$((failed + 1))
  fi
done

echo "$failed of ${#copies[@]} copies not as expected"
[ "$failed" -eq 0 ]
