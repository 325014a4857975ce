#!/usr/bin/env bash
# ======================================================================
# run.sh  Scan flush simulation on a layout netlist
# ======================================================================
# Usage: run.sh DATABASE CHAIN_REPORT [OUT_DIR [CUT_FLOP]]
# CUT_FLOP names the flip-flop whose scan input the damaged copy ties
# low, as in the database (u_regs.freeze$_SDFFE_PN0P_); by default the
# first scan input of the netlist is cut.
#
# The kit ships Verilog models of its RVT cells only, so the netlist's LVT
# and SLVT cells are simulated with the RVT models of the same function.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 2 ] || [ $# -gt 4 ]; then
  echo "usage: $0 DATABASE CHAIN_REPORT [OUT_DIR [CUT_FLOP]]"
  exit 2
fi
database=$1
report=$2
out=${3:-$root/build/scan}
cut_request=${4:-}
for file in "$database" "$report"; do
  [ -r "$file" ] || { echo "scan: cannot read $file"; exit 1; }
done
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Netlist of the database
cat > "$out/write_netlist.tcl" <<TCL
read_db $database
write_verilog $out/netlist.v
TCL
openroad -exit -no_splash -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
  || { tail -5 "$out/write_netlist.log"; echo "scan: cannot write the netlist of $database"; exit 1; }

# Cells without a model
# Tap, fill and decap cells have no model and no pin. They are left out,
# and any other cell without a model stops the compile.
models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v $root/tb/models/fakeregfile_128x64.sv $root/tb/models/fakeregfile_32x46.sv"
sed -n -E 's/^[[:space:]]*module[[:space:]]+([A-Za-z0-9_]+).*/\1/p' $models | sort -u > "$out/modelled.txt"
sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$out/netlist.v" \
  | awk -v modelled="$out/modelled.txt" -v dropped="$out/dropped.txt" '
      BEGIN { while ((getline name < modelled) > 0) known[name] = 1 }
      /^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$/ && !($1 in known) { count[$1]++; next }
      { print }
      END { for (cell in count) printf "%s %d\n", cell, count[cell] > dropped }' > "$out/netlist_rvt.v"
if [ -s "$out/dropped.txt" ]; then
  echo "scan: left out cells without a model: $(sort "$out/dropped.txt" | tr '\n' ' ')"
fi

# Chain lengths as the chain report gives them
lengths=$(awk '$2 ~ /^clk_/ { printf "+len%d=%d ", $1, $3 }' "$report")
count=$(echo "$lengths" | wc -w)
if [ "$count" -ne 24 ]; then
  echo "scan: expected 24 chains in $report, found $count"
  exit 1
fi

# Damaged copy with one scan input tied low
rm -f "$out/cut_flop.txt"
awk -v cut="$out/cut_flop.txt" -v request="$cut_request" '
  $1 ~ /_ASAP7_75t_R$/ { cell = $1; name = $2; sub(/^\\/, "", name) }
  done == 0 && /\.SI\(/ && (request == "" || name == request) {
    sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")
    done = 1
    if (cell ~ /^SDFH/) print name > cut
  }
  { print }' "$out/netlist_rvt.v" > "$out/cut_rvt.v"
cut_flop=$(cat "$out/cut_flop.txt" 2>/dev/null || true)
if [ -z "$cut_flop" ]; then
  if [ -n "$cut_request" ]; then
    echo "scan: no scan flip-flop $cut_request in the netlist"
  else
    echo "scan: the first scan input of the netlist is not on a scan flip-flop"
  fi
  exit 1
fi

# Chain of the cut flip-flop, traced back through the repair buffers to its port
cut_chain=$(awk -v start="$cut_flop" '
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
  }' "$out/netlist_rvt.v")
if [ -z "$cut_chain" ]; then
  echo "scan: no scan_in port found behind $cut_flop"
  exit 1
fi
cut_row=$(awk -v chain="$cut_chain" '$1 == chain { print $2 ", " $3 " flip-flops" }' "$report")
echo "scan: cut the scan input of $cut_flop in chain $cut_chain ($cut_row)"

# Flush of the netlist and of the cut copy, side by side
simulate() {
  local netlist=$1
  local name=$2
  iverilog -g2012 -o "$out/$name" -s scan_flush_tb "$root/tests/scan/scan_flush_tb.sv" \
    "$netlist" $models > "$out/$name.compile.log" 2>&1 || { tail -20 "$out/$name.compile.log"; return 2; }
  vvp -n "$out/$name" $lengths > "$out/$name.log" 2>&1 || true
}
rm -f "$out/flush.log" "$out/cut.log"
simulate "$out/netlist_rvt.v" flush &
flush_job=$!
simulate "$out/cut_rvt.v" cut &
cut_job=$!
flush_status=0
cut_status=0
wait $flush_job || flush_status=$?
wait $cut_job || cut_status=$?
if [ $flush_status -ne 0 ] || [ $cut_status -ne 0 ]; then
  echo "scan: a netlist does not compile"
  exit 1
fi

grep '^SCAN' "$out/flush.log" | head -5 || true
grep -q '^SCAN PASS' "$out/flush.log" || { echo "scan: a chain does not flush"; exit 1; }

grep '^SCAN' "$out/cut.log" | head -5 || true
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
