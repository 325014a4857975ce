#!/bin/bash
# ======================================================================
# synth.sh  Cell counts and slack of the engine units alone
# ======================================================================
# Usage: tests/engine/synth.sh [lanes]

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${1:-24}
groups=$(( (lanes + 5) / 6 ))
work=$root/build/engine/synth
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work/lib"

# Run-time copies of the RVT SS libraries
for name in AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122; do
  [ -f "$work/lib/$name.lib" ] || zcat "$nldm/asap7sc7p5t_$name.lib.gz" > "$work/lib/$name.lib"
done
cp -f "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$work/lib/SEQ_RVT_SS_nldm_220123.lib"
export UNIT_LIBS="$work/lib/AO_RVT_SS_nldm_211120.lib $work/lib/OA_RVT_SS_nldm_211120.lib $work/lib/SIMPLE_RVT_SS_nldm_211120.lib $work/lib/INVBUF_RVT_SS_nldm_220122.lib $work/lib/SEQ_RVT_SS_nldm_220123.lib"

printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$work/abc.constr"
export UNIT_CONSTR=$work/abc.constr

units=(
  "vnle_lane||$root/rtl/vnle_lane.sv"
  "vnle_regressor|-G GROUPS=$groups|$root/rtl/vnle_regressor.sv"
  "vnle_pass_ctrl|-G LANES=$lanes|$root/rtl/vnle_pass_ctrl.sv $root/rtl/vnle_sync.sv"
)

printf '%-16s %10s %10s %8s %12s\n' unit area_cells speed_cells flops slack_ps
for unit in "${units[@]}"; do
  IFS='|' read -r top params sources <<< "$unit"
  export UNIT_TOP=$top UNIT_PARAMS=$params UNIT_SOURCES=$sources UNIT_OUT=$work/${top}_$lanes
  yosys -q -l "$UNIT_OUT.yosys.log" -c "$root/tests/engine/synth.tcl" > /dev/null
  sta -no_init -exit "$root/tests/engine/sta.tcl" > "$UNIT_OUT.sta.log" 2>&1
  area=$(awk '/cells$/ {n = $1} END {print n}' "$UNIT_OUT.area.stat")
  speed=$(awk '/cells$/ {n = $1} END {print n}' "$UNIT_OUT.speed.stat")
  flops=$(awk '/DFFHQNx1_ASAP7_75t_R/ {n = $1} END {print n}' "$UNIT_OUT.area.stat")
  slack=$(awk '/^worst slack/ {print $NF}' "$UNIT_OUT.sta.log")
  printf '%-16s %10s %10s %8s %12s\n' "$top" "$area" "$speed" "$flops" "$slack"
done
