#!/usr/bin/env bash
set -euo pipefail
top=$1 netlist=$2 sdf=$3 field=$4 ports=$5 work=$6
shift 6
testbench=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do testbench+=("$(realpath "$1")"); shift; done
[ $# -gt 0 ] && shift
project=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work/sim.log" "$work/timing_checks.txt"

# LIBRARIES
# The netlist and the cell models go into library gate, the harness, which takes the
# block's name, into library harness, and the testbench into work. The configuration puts
# the harness at dut and the netlist, under its own top name, at dut.u_net.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
{
  echo "-work gate"
  echo "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  for group in AO INVBUF OA SIMPLE; do
    ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v
  done
  echo "$project/tb/models/fakeram_256x128.sv"
  realpath "$netlist"
  echo "-work harness"
  echo "+incdir+$(realpath "$ports")"
  echo "+define+TIMED_BENCH_CLOCK=$top.clk"
  echo "$project/tests/timed/harness.sv"
  echo "-work work"
  printf '%s\n' "${testbench[@]}"
  echo "$work/config.sv"
} > "$work/files.f"
# TIMED_HARNESS=none leaves the harness out (a negative run): the testbench then drives the
# netlist at the port's clock edge.
scope=$top.dut.u_net
if [ "${TIMED_HARNESS:-}" = none ]; then
  scope=$top.dut
  cat > "$work/config.sv" <<EOF
config timed;
  design work.$top;
  default liblist work gate;
  instance $top.dut use gate.guahayona_ce;
  instance $top.dut liblist gate;
endconfig
EOF
else
  cat > "$work/config.sv" <<EOF
config timed;
  design work.$top;
  default liblist work gate;
  instance $top.dut use harness.guahayona_ce;
  instance $top.dut.u_net use gate.guahayona_ce;
  instance $top.dut.u_net liblist gate;
endconfig
EOF
fi

# RUN
# The kit's models have a precision of 10 ps, which would round the delay file's values;
# the run uses 1 fs everywhere. Negative timing check limits act (IEEE 1800 section 31.9),
# as in the timer. The fakeram model has no specify block, so the macros are timed at their
# pins from the abstract's arcs. Wire delays into the netlist's output ports act too.
# Violations are reported, not turned into unknowns, and each one fails the run.
# A delay file named none gives the zero-delay run of the same netlist (cells without their
# specify blocks), against which the power under delays is checked.
if [ "$sdf" = none ]; then
  delays=(-nospecify)
else
  delays=(+neg_tchk -sdf_port_wires -sdf_macro fakeram_256x128 -sdf "$field:$scope=$(realpath "$sdf")"
    -tchk_report "$work/timing_checks.txt")
fi
status=0
poppy sim -f "$work/files.f" --top timed --seed "${SIM_SEED:-1}" --threads 1 --build-threads 2 \
  --timescale-override 1ns/1fs "${delays[@]}" "$@" > "$work/sim.log" 2>&1 || status=$?
echo "simulator exit $status" >> "$work/sim.log"
exit 0
