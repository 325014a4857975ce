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
  grep '^SCAN' "$out/$name.log" | head -5 || true
}

simulate "$out/placed_rvt.v" flush
grep -q '^SCAN PASS' "$out/flush.log" || { echo "scan: a chain does not flush"; exit 1; }

# A copy with one scan input cut must fail
rm -f "$out/cut_flop.txt"
awk -v cut="$out/cut_flop.txt" '
  $1 ~ /_ASAP7_75t_R$/ { cell = $1; name = $2 }
  done == 0 && /\.SI\(/ {
    sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")
    done = 1
    if (cell ~ /^SDFH/) print name > cut
  }
  { print }' "$out/placed_rvt.v" > "$out/cut_rvt.v"
cut_flop=$(cat "$out/cut_flop.txt" 2>/dev/null || true)
if [ -z "$cut_flop" ]; then
  echo "scan: the first scan input of the netlist is not on a scan flip-flop"
  exit 1
fi

# Chain of the cut flip-flop, traced back through the repair buffers to its port
cut_chain=$(awk -v start="${cut_flop//\\/}" '
  function pin(text, name,   value) {
    if (!match(text, "\\." name "\\([^)]*\\)")) return ""
    value = substr(text, RSTART + length(name) + 2, RLENGTH - length(name) - 3)
    gsub(/[ \\]/, "", value)
    return value
  }
  /^ *assign / { lhs = $2; rhs = $4; sub(/;$/, "", rhs); gsub(/\\/, "", lhs); gsub(/\\/, "", rhs); alias[lhs] = rhs }
  $1 ~ /^(SDFH|BUF|HB|INV)[A-Za-z0-9]*_ASAP7_75t_R$/ { cell = $1; name = $2; gsub(/\\/, "", name); text = ""; inside = 1 }
  inside {
    text = text $0
    if ($0 ~ /;[ \t]*$/) {
      inside = 0
      if (cell ~ /^SDFH/) { driver[pin(text, "QN")] = name; input_of[name] = pin(text, "SI") }
      else                { driver[pin(text, "Y")]  = name; input_of[name] = pin(text, "A") }
    }
  }
  END {
    net = input_of[start]
    for (steps = 0; steps < 1000; steps++) {
      if (net in alias) net = alias[net]
      else if (net in driver) net = input_of[driver[net]]
      else break
    }
    if (net ~ /^scan_in\[[0-9]+\]$/) print substr(net, 9, length(net) - 9)
  }' "$out/placed_rvt.v")
if [ -z "$cut_chain" ]; then
  echo "scan: no scan_in port found behind $cut_flop"
  exit 1
fi
echo "scan: cut the scan input of $cut_flop in chain $cut_chain"

simulate "$out/cut_rvt.v" cut
failed=$(sed -n 's/^SCAN FAIL: chain \([0-9]*\) .*/\1/p' "$out/cut.log" | tr '\n' ' ')
if awk '/^SCAN FAIL/ && !/^SCAN FAIL: chain [0-9]+ of/ { found = 1 } END { exit !found }' "$out/cut.log"; then
  echo "scan: the cut copy fails for a reason other than a chain mismatch"
  exit 1
fi
if [ "$failed" != "$cut_chain " ]; then
  echo "scan: the cut is in chain $cut_chain, but the failing chains are: ${failed:-none}"
  exit 1
fi
echo "scan: exactly chain $cut_chain fails in the cut copy, as it must"
