#!/usr/bin/env bash
set -euo pipefail
testbench=$1
source_root=$2
work=$3
shift 3
project=$(pwd)
top=$(basename "$testbench" .sv)
mkdir -p "$work"

# FILES
# The RTL of design.json, read from SOURCE_ROOT, so that a patched copy can be run too.
{
  echo "$project/tb/models/fakeram_256x128.sv"
  echo "$project/tb/models/ICGx1_ASAP7_75t_R.sv"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^|$source_root/|"
  echo "$project/$testbench"
} > "$work/files.f"

# RUN
status=0
poppy sim -f "$work/files.f" --top "$top" --seed "${SIM_SEED:-1}" --threads 4 --cache "$work/cache" \
  "$@" > "$work/sim.log" 2>&1 || status=$?
if [ "$status" -eq 0 ] && [ "$(grep -v '^\s*$' "$work/sim.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "$top $*: PASS"
else
  grep -m 5 "ERROR" "$work/sim.log" || true
  echo "$top $*: FAIL (exit $status), see $work/sim.log"
  exit 1
fi
