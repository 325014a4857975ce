#!/usr/bin/env bash
# ======================================================================
# run.sh  Builds and runs the capture unit testbench
# ======================================================================
# Usage: tests/capture/run.sh [verilator|icarus|all] [seed]

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
simulator=${1:-all}
seed=${2:-1}
work=${CAPTURE_WORK:-$root/build/capture/sim}
sources=("$root/rtl/vnle_sync.sv" "$root/rtl/vnle_capture.sv" "$root/tests/capture/vnle_capture_tb.sv")

for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done
mkdir -p "$work"

run_verilator() {
  # Flops start from random values, so the reset is tested from a random state.
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ps/100fs --x-initial unique --x-assign unique \
    --top-module vnle_capture_tb --Mdir "$work/verilator" -o vnle_capture_tb "${sources[@]}" \
    > "$work/verilator_build.log" 2>&1 || { cat "$work/verilator_build.log"; return 1; }
  "$work/verilator/vnle_capture_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    | tee "$work/verilator_seed$seed.log"
  grep -q "^TEST PASSED" "$work/verilator_seed$seed.log"
}

run_icarus() {
  # Four-state run, flops start unknown.
  iverilog -g2012 -s vnle_capture_tb -o "$work/vnle_capture_tb.vvp" "${sources[@]}"
  vvp -n "$work/vnle_capture_tb.vvp" +seed="$seed" | tee "$work/icarus.log"
  grep -q "^TEST PASSED" "$work/icarus.log"
}

case $simulator in
  verilator) run_verilator ;;
  icarus)    run_icarus ;;
  all)       run_verilator && run_icarus ;;
  *)         echo "FAIL: unknown simulator $simulator"; exit 1 ;;
esac
