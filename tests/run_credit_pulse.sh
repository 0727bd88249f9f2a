#!/usr/bin/env bash
# ============================================================================
# run_credit_pulse.sh : build and run the stray credit pulse case
# ============================================================================

# Usage: tests/run_credit_pulse.sh [RTL_DIR]
# RTL_DIR replaces rtl/ for the fill output module, to run a changed copy.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
build=$root/build/periph/credit_pulse
mkdir -p "$build"

# Package first, then the rest of the RTL with the chosen fill output
sources=("$root/rtl/mfe_pkg.sv")
for file in "$root"/rtl/*.sv; do
  case $(basename "$file") in
    mfe_pkg.sv | mfe_fill_out.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=("$rtl_dir/mfe_fill_out.sv" "$root"/tb/models/*.sv "$root/tb/mfe_tb_pkg.sv" "$root/tests/credit_pulse_tb.sv")

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps -j 4 -MAKEFLAGS OPT_FAST=-O0 --Mdir "$build/obj" -o credit_pulse_tb \
  --top-module credit_pulse_tb "${sources[@]}" > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

# A build without the fill output's assertions cannot show the fault they guard
if ! grep -qE 'mfe_fill_out\.sv:[0-9]+: Assertion failed' "$build"/obj/*.cpp; then
  echo "CREDIT_PULSE FAIL (fill output assertions missing from the build)"
  exit 1
fi

# The error limit lets the run go on past a failed RTL assertion, and every
# such failure counts against the result.
log=$build/run.log
timeout 120 "$build/obj/credit_pulse_tb" +verilator+error+limit+1000 > "$log" 2>&1 || true
grep -E '^pulse in cycle' "$log" || true
grep -E '^FAIL|Assertion failed' "$log" | head -n 8 || true

assertions=$(grep -c 'Assertion failed' "$log" || true)
if grep -qx 'CREDIT_PULSE PASS' "$log" && [ "$assertions" -eq 0 ]; then
  echo "CREDIT_PULSE PASS"
  exit 0
fi
result=$(grep -E '^CREDIT_PULSE' "$log" || echo 'CREDIT_PULSE FAIL (no result line)')
echo "$result, $assertions RTL assertion failures"
exit 1
