#!/usr/bin/env bash
set -euo pipefail
testbench=$1
netlist=$2
work=$3
shift 3
project=$(pwd)
top=$(basename "$testbench" .sv)
mkdir -p "$work"

# The kit's models are RVT only. LVT and SLVT cells have the same function, so the copy that
# is simulated names the RVT cell throughout.
sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$work/netlist_rvt.v"

# FILES
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
{
  echo "-v $models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  for group in AO INVBUF OA SIMPLE; do
    echo "-v $(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v)"
  done
  echo "$project/tb/models/fakeram_256x128.sv"
  echo "$work/netlist_rvt.v"
  echo "$project/$testbench"
} > "$work/files.f"

# RUN
# Cells run without their specify blocks, so the netlist is zero-delay and starts at X.
status=0
poppy sim -f "$work/files.f" --top "$top" --seed "${SIM_SEED:-1}" --threads 4 --build-threads 4 \
  -nospecify --timescale 1ns/1ps "$@" > "$work/sim.log" 2>&1 || status=$?
grep -v -i "warning" "$work/sim.log" || true
exit "$status"
