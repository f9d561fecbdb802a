#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_mbist.sh   unit test of the memory self-test controller
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_mbist.sh [BUILD_DIR] [RTL_DIR]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
build=${1:-build/unit_mbist}
rtl=${2:-rtl}
mkdir -p "$build"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  exit 2
fi

# The kit's clock-gate cell. The macros are the bench's own models with
# planted faults, under the kit's names.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
  $rtl/npdfe_clock_gate.sv $rtl/npdfe_mbist_pattern.sv $rtl/npdfe_sram_sp.sv $rtl/npdfe_sram_tp.sv \
  $rtl/npdfe_mbist.sv \
  tests/unit/mbist_memory_pkg.sv tests/unit/mbist_ram_1p.sv tests/unit/mbist_ram_2p.sv tests/unit/mbist_tb.sv"

for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "mbist: missing source $file"
    exit 1
  fi
done

# Build. Registers without a reset start at zero, or at random values in
# a run that asks for them.
rm -rf "$build/obj" "$build"/run*
if ! verilator --binary --timing --assert -DFUNCTIONAL --x-initial unique --x-assign unique \
     -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     --build-jobs 4 --top-module mbist_tb --Mdir "$build/obj" -o mbist_tb \
     $sources > "$build/build.log" 2>&1; then
  echo "mbist: build failed, see $build/build.log"
  exit 1
fi

# Runs
runs=(
  "+seed=1"
  "+seed=2 +verilator+rand+reset+2 +verilator+seed+2"
)

# Both runs side by side, then their verdicts
for index in "${!runs[@]}"; do
  # shellcheck disable=SC2086
  ( start=$(date +%s%N)
    "$build/obj/mbist_tb" ${runs[$index]} > "$build/run$index.log" 2>&1
    echo "$? $(( ($(date +%s%N) - start) / 1000000 ))" > "$build/run$index.status" ) &
done
wait

failed=0
for index in "${!runs[@]}"; do
  log="$build/run$index.log"
  read -r status milliseconds < "$build/run$index.status"
  if [ "$index" -eq 0 ]; then
    grep '^CASE ' "$log"
  fi
  if [ "$status" -eq 0 ] && grep -q "^PASS mbist_tb" "$log" && ! grep -q 'FAIL\|%Error' "$log"; then
    printf 'pass  %6d ms  %s\n' "$milliseconds" "${runs[$index]}"
  else
    printf 'FAIL  %6d ms  %s, see %s\n' "$milliseconds" "${runs[$index]}" "$log"
    grep -m 10 'FAIL\|%Error' "$log"
    failed=$((failed + 1))
  fi
  grep '^FIGURE ' "$log" | sed 's/^/      /'
done

echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
