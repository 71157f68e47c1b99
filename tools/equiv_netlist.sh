#!/usr/bin/env bash
set -euo pipefail
netlist=$(readlink -f "$1")
work=$2
shift 2
project=$(pwd)
rtl=()
for file in "$@"; do rtl+=("$(readlink -f "$file")"); done

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

# LIBRARIES
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$platform/fakeram_256x128.lib")

# NETLIST
# scan_out is tied low in the RTL and driven by the chains here, so both sides lose it.
python3 "$project/scripts/remove_output_port.py" "$netlist" in/netlist.v --port scan_out

# REFERENCE
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top guahayona_ce "${lib_flags[@]}" --remove-port scan_out \
  -o in/reference.v --findings reference_findings.txt "${rtl[@]}" > reference.log 2>&1

# JOB
# Scan is compared in functional mode only; the scan shift simulation covers the chains.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'guahayona_ce'
verilog_design2_top: 'guahayona_ce'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: 4
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'equiv.log'
YAML
status=0
eqcheck --config job.yaml > equiv.out 2>&1 || status=$?
tail -n 2 equiv.out

# RESULT
# Each output found to differ is named in a line of its own, so callers need none of the
# checker's messages.
python3 - <<'PY'
import json
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    report = {}
print("equivalence: %s outputs compared" % report.get("counted", {}).get("outputs_compared", "no"))
for difference in report.get("comparison", {}).get("differences", []):
    print("equivalence: differs at %s" % difference.get("golden"))
PY
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status)"
  exit 1
fi
echo "equivalence: PASS"
