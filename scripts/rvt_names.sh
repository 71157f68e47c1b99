#!/usr/bin/env bash
set -euo pipefail
kind=$1 in=$2 out=$3

# The kit's simulation models are RVT only. One rule renames the netlist's cells and the delay
# file's cell types, so that the two always agree.
rule='s/(_ASAP7_75t)_(L|SL)\b/\1_R/g'
case $kind in
  netlist) sed -E "$rule" "$in" > "$out.tmp" ;;
  sdf) sed -E "/^ *\(CELLTYPE \"/ $rule" "$in" > "$out.tmp" ;;
  *) echo "rvt_names.sh: netlist or sdf, not $kind" >&2; exit 2 ;;
esac
mv "$out.tmp" "$out"
