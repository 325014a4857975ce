#!/usr/bin/env bash
# ======================================================================
# run.sh  Four-state simulation of the control outputs after reset
# ======================================================================
# The immediate assertions of the RTL see unknown values at time 0,
# before any reset has acted, and print errors there; only the XPROP
# lines are judged.
#
# Usage: run.sh [RTL_DIR [OUT_DIR]], by default rtl/ and build/xprop.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/xprop}
sources=$(ls "$rtl"/*.sv 2>/dev/null || true)
if [ -z "$sources" ]; then
  echo "xprop: no RTL in $rtl"
  exit 1
fi
mkdir -p "$out"
echo "xprop: RTL of $rtl"

iverilog -g2012 -o "$out/sim" -s xprop_tb "$root/tests/xprop/xprop_tb.sv" \
  "$root"/tb/models/*.sv $sources > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; exit 1; }

vvp -n "$out/sim" > "$out/reset.log" 2>&1 || true
grep '^XPROP' "$out/reset.log"
grep -q '^XPROP PASS' "$out/reset.log" || { echo "xprop: control output unknown after reset"; exit 1; }

# Without reset the same check must fail
vvp -n "$out/sim" +no_reset > "$out/no_reset.log" 2>&1 || true
if ! grep -q '^XPROP FAIL: .* unknown' "$out/no_reset.log"; then
  echo "xprop: the check did not fail without reset"
  exit 1
fi
echo "xprop: fails without reset, as it must"
