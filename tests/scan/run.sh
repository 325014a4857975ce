#!/usr/bin/env bash
# ======================================================================
# run.sh  Scan flush simulation on the placed netlist
# ======================================================================
# Usage: run.sh RESULTS_DIR REPORTS_DIR
# The kit ships Verilog models of its RVT cells only, so the netlist's LVT
# and SLVT cells are simulated with the RVT models of the same function.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
results=$1
reports=$2
out=$root/build/scan
mkdir -p "$out"

# Netlist of the stitched, placed database
cat > "$out/write_netlist.tcl" <<TCL
read_db $results/3_place.odb
write_verilog $out/placed.v
TCL
openroad -exit -no_splash "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
# Tap cells have no logic and no model
grep -v '^ *TAPCELL_ASAP7_75t_' "$out/placed.v" \
  | sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' > "$out/placed_rvt.v"

# Chain lengths as the stitching reported them
lengths=$(awk '$2 ~ /^clk_/ { printf "+len%d=%d ", $1, $3 }' "$reports/scan_chains.txt")
count=$(echo "$lengths" | wc -w)
if [ "$count" -ne 24 ]; then
  echo "scan: expected 24 chains in scan_chains.txt, found $count"
  exit 1
fi

models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v $root/tb/models/fakeregfile_128x64.sv $root/tb/models/fakeregfile_32x46.sv"

simulate() {
  local netlist=$1
  local name=$2
  iverilog -g2012 -o "$out/$name" -s scan_flush_tb "$root/tests/scan/scan_flush_tb.sv" \
    "$netlist" $models > "$out/$name.compile.log" 2>&1 || { tail -20 "$out/$name.compile.log"; return 2; }
  vvp -n "$out/$name" $lengths > "$out/$name.log" 2>&1 || true
  grep '^SCAN' "$out/$name.log" | head -5
}

simulate "$out/placed_rvt.v" flush
grep -q '^SCAN PASS' "$out/flush.log" || { echo "scan: a chain does not flush"; exit 1; }

# A copy with one scan input cut must fail
awk 'done == 0 && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } { print }' \
  "$out/placed_rvt.v" > "$out/cut_rvt.v"
simulate "$out/cut_rvt.v" cut
if ! grep -q '^SCAN FAIL: chain' "$out/cut.log"; then
  echo "scan: the cut chain was not found"
  exit 1
fi
echo "scan: the cut chain is found, as it must be"
