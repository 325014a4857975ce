#!/usr/bin/env bash
# ======================================================================
# run.sh  Unit testbenches of the register, tap and wrapper units
# ======================================================================
# Usage: tests/infra/run.sh [verilator|icarus|all]   (default all)

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${INFRA_BUILD:-$root/build/infra}
simulators=${1:-all}
failures=0

mkdir -p "$out"
cd "$root"

# Bench, sources, and run arguments (one run per argument set, "-" for none)
benches=(
  "tb_reset_sync|rtl/vnle_reset_sync.sv|-"
  "tb_wrappers|rtl/vnle_clock_gate.sv rtl/vnle_history_ram.sv rtl/vnle_bank_ram.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_32x46.sv|-"
  "tb_tap_port|rtl/vnle_tap_port.sv rtl/vnle_sync.sv rtl/vnle_reset_sync.sv|- +slow_clocks"
  "tb_regs|rtl/vnle_regs.sv rtl/vnle_sync.sv rtl/vnle_reset_sync.sv|- +slow_clocks"
)

check() {
  local label=$1
  local log=$2
  grep -h "^RESULT" "$log"
  if grep -q "^PASS" "$log" && ! grep -q "^FAIL\|^ERROR\|%Error" "$log"; then
    echo "PASS  $label"
  else
    echo "FAIL  $label  (log: $log)"
    failures=$((failures + 1))
  fi
}

run_verilator() {
  local top=$1
  local sources=$2
  local arguments=$3
  local build=$out/verilator/$top

  if ! command -v verilator >/dev/null; then
    echo "FAIL  $top verilator: tool not found"
    failures=$((failures + 1))
    return
  fi

  mkdir -p "$build"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
       --top-module "$top" -Mdir "$build" "tests/infra/$top.sv" $sources >"$build/build.log" 2>&1; then
    echo "FAIL  $top verilator: build failed (log: $build/build.log)"
    failures=$((failures + 1))
    return
  fi

  for argument in $arguments; do
    [ "$argument" = "-" ] && argument=""
    local log=$build/run${argument:+_${argument#+}}.log
    "$build/V$top" $argument >"$log" 2>&1
    check "$top verilator $argument" "$log"
  done
}

run_icarus() {
  local top=$1
  local sources=$2
  local arguments=$3
  local build=$out/icarus/$top

  if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
    echo "FAIL  $top icarus: tool not found"
    failures=$((failures + 1))
    return
  fi

  mkdir -p "$build"
  if ! iverilog -g2012 -s "$top" -o "$build/$top.vvp" "tests/infra/$top.sv" $sources >"$build/build.log" 2>&1; then
    echo "FAIL  $top icarus: build failed (log: $build/build.log)"
    failures=$((failures + 1))
    return
  fi

  for argument in $arguments; do
    [ "$argument" = "-" ] && argument=""
    local log=$build/run${argument:+_${argument#+}}.log
    vvp -n "$build/$top.vvp" $argument >"$log" 2>&1
    check "$top icarus $argument" "$log"
  done
}

for entry in "${benches[@]}"; do
  IFS='|' read -r top sources arguments <<<"$entry"
  case $simulators in
    verilator) run_verilator "$top" "$sources" "$arguments" ;;
    icarus)    run_icarus "$top" "$sources" "$arguments" ;;
    *)
      run_verilator "$top" "$sources" "$arguments"
      run_icarus "$top" "$sources" "$arguments"
      ;;
  esac
done

echo "failures: $failures"
[ "$failures" -eq 0 ]
