#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ffe_retime_equiv.sh   retimed FFE bank against release 1.2, netlists
# ---------------------------------------------------------------------------
# Usage: tools/ffe_retime_equiv.sh [BUILD_DIR] [BANK_RTL]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
build=${1:-build/ffe_retime_equiv}
retimed_rtl=${2:-rtl/npdfe_ffe_bank.sv}
release_rtl=tests/unit/npdfe_ffe_bank_release1_2.sv
threads=${THREADS:-3}

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  exit 2
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
lib=$cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib

for file in rtl/npdfe_pkg.sv "$retimed_rtl" "$release_rtl" "$lib" tools/ffe_retime_equiv.yml; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 2
  fi
done

# eqcheck refuses a path through a link and inputs in its own folder, and
# build/ is a link.
mkdir -p "$build"
work=$(cd -P "$build" && pwd)
rm -rf "$work/in" "$work/report.json" "$work/difference.vcd"
mkdir -p "$work/in"

# ---------------------------------------------------------------------------
# Synthesis of each bank alone
# ---------------------------------------------------------------------------

# $1: top, $2: source, $3: netlist
synthesize() {
  gatesyn --run-record "$work/$1.run.json" --top "$1" --lib "$lib" \
    --lef "$cells/lef/sg13g2_tech.lef" --lef "$cells/lef/sg13g2_stdcell.lef" \
    --period 7500 --same-polarity --registers keep --provable --threads "$threads" \
    --stat "$work/$1.stat" -o "$3" rtl/npdfe_pkg.sv "$2" > "$work/$1.synth.log" 2>&1
}

if ! synthesize npdfe_ffe_bank_release1_2 "$release_rtl" "$work/in/release.v" \
   || ! synthesize npdfe_ffe_bank "$retimed_rtl" "$work/in/retimed.v"; then
  tail -n 20 "$work"/*.synth.log
  echo "FAIL ffe_retime_equiv: synthesis"
  exit 1
fi
for netlist in release retimed; do
  printf '%-8s %5d registers\n' "$netlist" "$(grep -c '^ *sg13g2_df' "$work/in/$netlist.v")"
done

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

# eqcheck keeps more threads busy than the job names, so it is pinned.
sed -e "s|@LIB@|$lib|" -e "s|@THREADS@|$threads|" \
    -e "s|@RELEASE_TOP@|npdfe_ffe_bank_release1_2|" -e "s|@RETIMED_TOP@|npdfe_ffe_bank|" \
    tools/ffe_retime_equiv.yml > "$work/job.yml"
cd "$work" || exit 2
start=$(date +%s)
taskset -c 0-$((threads - 1)) eqcheck --config job.yml > eqcheck.out 2>&1
status=$?
grep -h "Verdict\|Found difference" eqcheck.out
echo "$(( $(date +%s) - start )) s, exit $status"

if [ "$status" -eq 0 ] && grep -q '"verdict": *"EQUIVALENT"' report.json; then
  echo "PASS ffe_retime_equiv"
else
  echo "FAIL ffe_retime_equiv"
  exit 1
fi
