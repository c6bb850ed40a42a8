#!/usr/bin/env bash
# Scan shift simulation (Icarus) of a database or its netlist. Usage: scan_shift.sh DESIGN.odb|NETLIST.v [WORK]
set -uo pipefail
design=${1:?database or netlist}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${2:-$root/build/scan_shift}
mkdir -p "$work"
rm -f "$work"/{scan_chains.vh,trace.log,compile.log,run.log,sim.vvp}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN SHIFT FAIL ($1)"
  exit 1
}

# Netlist
if [[ $design == *.odb ]]; then
  [ -f "$design" ] || fail "no database $design"
  DATABASE=$design NETLIST=$work/netlist.v openroad -no_init -exit "$root/scripts/write_netlist.tcl" \
    > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; fail netlist; }
  netlist=$work/netlist.v
else
  netlist=$design
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

# Chains traced from the netlist
python3 "$root/scripts/scan_chains.py" "$netlist" --include "$work/scan_chains.vh" | tee "$work/trace.log"
trace=$?
[ -s "$work/scan_chains.vh" ] || fail trace

# Cell models
# The kit ships RVT models only, and the LVT and SLVT cells share their
# function. Flops get 50 ps from clock to output. With zero delay, a flop
# whose clock passes more buffers or a clock gate than its neighbour's could
# sample the neighbour's new value in the same time step.
for flavour in R L SL; do
  for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v"; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' "$model"
  done > "$work/cells_$flavour.v"
done
grep -q "buf #0.05 (QN, int_fwire_IQN)" "$work/cells_R.v" || fail "flop models not found"

iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb -I "$work" \
  "$root/scripts/scan_shift_tb.v" "$netlist" "$work"/cells_{R,L,SL}.v \
  "$root"/sim/models/fakeram*.sv > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail compile; }
timeout 900 vvp -n "$work/sim.vvp" | tee "$work/run.log"
shifted=0
grep -q "^SHIFT PASS" "$work/run.log" || shifted=1

if [ "$trace" -ne 0 ] && [ "$shifted" -ne 0 ]; then
  fail "trace, shift"
fi
[ "$trace" -eq 0 ] || fail trace
[ "$shifted" -eq 0 ] || fail shift
echo "SCAN SHIFT PASS"
