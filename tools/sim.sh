#!/usr/bin/env bash
set -euo pipefail
work=$1
mkdir -p "$work"

# RUNS
# Each run of design.json's bench, in four states, from the project root.
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  status=0
  poppy sim -f tb/bench.f --top guahayona_ce_tb --seed 1 --threads 4 --cache "$work/cache" \
    $run +period_ns=1.0 > "$work/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -v '^\s*$' "$work/$name.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "$name: PASS"
  else
    echo "$name: FAIL (exit $status), see $work/$name.log"
    failed=$((failed + 1))
  fi
done
# RANDOM START
# The reset run again with every register and memory of the design starting from random
# two-state values, so that reset is seen to clear whatever state it meets.
for start in 11 12 13; do
  status=0
  poppy sim -f tb/bench.f --top guahayona_ce_tb --seed "$start" --threads 4 --cache "$work/cache" \
    --two-state=random:"$start" --two-state-module guahayona_ce \
    +test=reset +seed=2 +period_ns=1.0 > "$work/reset_start$start.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -v '^\s*$' "$work/reset_start$start.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "test=reset,seed=2 from random start $start: PASS"
  else
    echo "test=reset,seed=2 from random start $start: FAIL (exit $status), see $work/reset_start$start.log"
    failed=$((failed + 1))
  fi
done
total=$((${#runs[@]} + 3))
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
