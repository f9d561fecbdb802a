#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_group_c.sh   unit tests of the slave and the crossings
# ---------------------------------------------------------------------------
#
# Run from the repository root. UNIT_BUILD names the scratch folder, and
# UNIT_RTL another RTL folder to test in place of rtl/.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-build/unit}
mkdir -p "$build"
build=$(cd "$build" && pwd)

if ! command -v verilator > /dev/null; then
  echo "UNIT FAIL: the simulator (verilator) is not on PATH"
  exit 1
fi

rtl=$(cd "${UNIT_RTL:-$root/rtl}" && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl_cdc=("$rtl/npdfe_sync.sv" "$rtl/npdfe_reset_sync.sv" "$rtl/npdfe_clock_gate.sv" "$rtl/npdfe_cdc.sv"
         "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
rtl_ahb=("$rtl/npdfe_pkg.sv" "${rtl_cdc[@]}" "$rtl/npdfe_ahb.sv")

# The slave's tap pages follow LANES, so its bench also runs with the
# derivative's package, which keeps the package name.
rtl_ahb_long=("$rtl/npdfe_long_pkg.sv" "${rtl_cdc[@]}" "$rtl/npdfe_ahb.sv")

# Build
build_bench() {
  local name=$1
  local top=$2
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert -DFUNCTIONAL \
    -j "$(nproc)" --top-module "$top" -Mdir "$build/$name" -o "$name" \
    "$@" "$root/tests/unit/$top.sv" > "$build/$name.build.log" 2>&1 || {
    echo "UNIT FAIL: $name does not build, see $build/$name.build.log"
    exit 1
  }
}

build_bench cdc_tb cdc_tb "${rtl_cdc[@]}"
build_bench ahb_tb ahb_tb "${rtl_ahb[@]}"
build_bench ahb_tb_long ahb_tb "${rtl_ahb_long[@]}"

# Runs: nominal clocks, shifted phases, and other clock ratios
runs=(
  "cdc_tb +seed=1"
  "cdc_tb +seed=2 +clk_phase_ps=1900 +hclk_phase_ps=300"
  "cdc_tb +seed=3 +clk_phase_ps=3700 +hclk_phase_ps=4100"
  "cdc_tb +seed=4 +clk_period_ps=7510 +hclk_period_ps=9970 +clk_phase_ps=600"
  "cdc_tb +seed=5 +clk_period_ps=23000 +hclk_period_ps=10000"
  "ahb_tb +seed=1"
  "ahb_tb +seed=2 +clk_phase_ps=2500 +hclk_phase_ps=700"
  "ahb_tb +seed=3 +clk_phase_ps=5100 +hclk_phase_ps=9300"
  "ahb_tb +seed=4 +clk_period_ps=7490 +hclk_period_ps=10030"
  "ahb_tb_long +seed=1"
  "ahb_tb_long +seed=3 +clk_phase_ps=5100 +hclk_phase_ps=9300"
)

failed=0
for run in "${runs[@]}"; do
  read -r top args <<< "$run"
  name=$(echo "$run" | sed 's/ +/_/g; s/=/-/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/$top/$top" $args > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator's own closing report starts with a dash
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  printf '%-4s %6.2f s  %s\n' "$result" "$seconds" "$run"
  grep '^FIGURE' "$log" | sed 's/^/       /' || true
done

if [[ $failed -ne 0 ]]; then
  echo "UNIT FAIL"
  exit 1
fi
echo "UNIT PASS"
