#!/bin/bash
# ======================================================================
# run.sh  Build and run the correlation engine unit bench
# ======================================================================
# Usage: tests/engine/run.sh [seed] [lane counts...]
# SIM=icarus (four-state, default) or SIM=verilator

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
shift || true
lane_counts=${*:-"24 25 26 27 28"}
sim=${SIM:-icarus}
work=$root/build/engine
mkdir -p "$work"

sources=(
  "$root/rtl/vnle_sync.sv"
  "$root/rtl/vnle_lane.sv"
  "$root/rtl/vnle_regressor.sv"
  "$root/rtl/vnle_pass_ctrl.sv"
  "$root/tests/engine/tb_engine.sv"
)

python3 "$root/tests/engine/engine_ref.py" --seed "$seed" --bursts 6 --out "$work/case_$seed"

status=0
for lanes in $lane_counts; do
  log=$work/run_${sim}_${lanes}_$seed.log
  if [ "$sim" = verilator ]; then
    obj=$work/obj_$lanes
    verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
      -GLANES="$lanes" --top-module tb_engine --Mdir "$obj" -o tb_engine \
      "${sources[@]}" > "$obj.build.log" 2>&1 || { echo "FAIL build LANES=$lanes"; status=1; continue; }
    "$obj/tb_engine" +case="$work/case_$seed" > "$log" 2>&1 || true
  else
    image=$work/tb_engine_$lanes.vvp
    iverilog -g2012 -P tb_engine.LANES="$lanes" -s tb_engine -o "$image" \
      "${sources[@]}" > "$image.build.log" 2>&1 || { echo "FAIL build LANES=$lanes"; status=1; continue; }
    vvp -n "$image" +case="$work/case_$seed" > "$log" 2>&1 || true
  fi
  grep -E "^(ERROR|PASS|FAIL|FIGURE|LANES)" "$log" | head -40
  grep -q "^PASS" "$log" || status=1
done
exit $status
