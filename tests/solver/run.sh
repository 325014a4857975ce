#!/bin/sh
# ======================================================================
# run.sh  Build and run the solver unit testbench
# ======================================================================
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/solver/tb
mkdir -p "$OUT"

python3 "$ROOT/tests/solver/gen_cases.py"

verilator --binary --assert -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_solver --Mdir "$OUT/obj" -o tb_solver \
  "$ROOT/tests/solver/tb_solver.sv" \
  "$ROOT/rtl/vnle_solver.sv" \
  "$ROOT/rtl/vnle_solver_mac.sv" \
  "$ROOT/rtl/vnle_rsqrt.sv" > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }

"$OUT/obj/tb_solver" +cases="$ROOT/tests/cases/solver/cases.hex" | tee "$OUT/run.log"
grep -q '^PASS' "$OUT/run.log"
