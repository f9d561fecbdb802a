#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_data_path.sh   unit tests of the data path and its control
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_data_path.sh [BUILD_DIR]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
build=${1:-build/unit_data_path}
mkdir -p "$build"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  exit 2
fi

# Kit models of the macros and the clock-gate cell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

data_path="rtl/npdfe_clock_gate.sv rtl/npdfe_mbist_pattern.sv rtl/npdfe_sram_sp.sv rtl/npdfe_sram_tp.sv \
  rtl/npdfe_writer.sv rtl/npdfe_sequencer.sv rtl/npdfe_ffe_bank.sv rtl/npdfe_ffe_acc.sv \
  rtl/npdfe_tap_update.sv"

design=$(sed -e 's@//.*@@' -e 's/#.*//' -e '/npdfe_pkg\.sv/d' rtl/files.f)

# name, top, sources
benches=(
  "sram_read sram_read_tb rtl/npdfe_clock_gate.sv rtl/npdfe_mbist_pattern.sv rtl/npdfe_sram_sp.sv rtl/npdfe_sram_tp.sv tests/unit/sram_read_tb.sv $kit"
)

# Every bench whose subject follows LANES runs with the released package and
# with the derivative's, which differs in LANES alone and keeps the package
# name. The top-level bench then takes the derivative's RTL under the
# released top's name.
for size in released long; do
  if [ "$size" = released ]; then
    package=rtl/npdfe_pkg.sv
    suffix=
  else
    package=rtl/npdfe_long_pkg.sv
    suffix=_long
  fi
  benches+=(
    "ffe$suffix ffe_tb $package rtl/npdfe_ffe_bank.sv tests/unit/ffe_tb.sv"
    "ffe_retime$suffix ffe_retime_tb $package rtl/npdfe_ffe_bank.sv tests/unit/npdfe_ffe_bank_release1_2.sv tests/unit/ffe_retime_tb.sv"
    "acc$suffix acc_tb $package rtl/npdfe_ffe_acc.sv tests/unit/acc_tb.sv"
    "update$suffix update_tb $package rtl/npdfe_tap_update.sv tests/unit/update_tb.sv"
    "datapath$suffix datapath_tb $package $data_path tests/unit/datapath_tb.sv $kit"
    "hreset$suffix hreset_tb $package $(echo $design) tests/unit/hreset_tb.sv $kit"
  )
done

passed=0
failed=0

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
  if ! verilator --binary --timing --assert -DFUNCTIONAL \
       -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --build-jobs 4 --top-module "$top" --Mdir "$directory" -o "$top" \
       $sources > "$build/$name.build.log" 2>&1; then
    echo "$name: build failed, see $build/$name.build.log"
    failed=$((failed + 1))
    continue
  fi

  log="$build/$name.log"
  start=$(date +%s%N)
  "$directory/$top" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  if [ "$status" -eq 0 ] && grep -q "^PASS $top" "$log" && ! grep -q 'FAIL\|%Error' "$log"; then
    printf '%-16s pass  %6d ms\n' "$name" "$milliseconds"
    passed=$((passed + 1))
  else
    printf '%-16s FAIL  %6d ms, see %s\n' "$name" "$milliseconds" "$log"
    grep -m 5 'FAIL\|%Error' "$log"
    failed=$((failed + 1))
  fi
  grep '^FIGURE ' "$log" | sed 's/^/                 /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
