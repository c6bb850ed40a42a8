#!/usr/bin/env bash
# Four-state (Icarus) reset check of a netlist. Usage: four_state.sh NETLIST [extra plusargs]
# FOUR_STATE_WORK names its work folder (build/four_state by default).
set -euo pipefail
netlist=${1:?netlist}
shift
root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOUR_STATE_WORK:-$root/build/four_state}
mkdir -p "$work"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# The kit ships RVT models only; the LVT and SLVT cells share their function
for flavour in L SL; do
  for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model"
  done > "$work/cells_$flavour.v"
done

iverilog -g2012 -o "$work/sim.vvp" -s four_state_tb -DFUNCTIONAL \
  "$root/scripts/four_state_tb.v" "$netlist" \
  "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$work/cells_L.v" "$work/cells_SL.v" \
  "$root"/sim/models/fakeram*.sv > "$work/compile.log" 2>&1 || { cat "$work/compile.log" | tail -20; echo "FOUR_STATE FAIL (compile)"; exit 1; }
timeout 1200 vvp -n "$work/sim.vvp" "$@" | tee "$work/run.log"
grep -q "^FOUR_STATE PASS$" "$work/run.log"
