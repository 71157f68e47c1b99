#!/usr/bin/env bash
set -euo pipefail
top=$1
work=$2
shift 2
golden=()
candidate=()
side=golden
for file in "$@"; do
  if [ "$file" = "--" ]; then
    side=candidate
    continue
  fi
  if [ "$side" = golden ]; then
    golden+=("$(readlink -f "$file")")
  else
    candidate+=("$(readlink -f "$file")")
  fi
done
if [ "${#golden[@]}" -eq 0 ] || [ "${#candidate[@]}" -eq 0 ]; then
  echo "equivalence: FAIL (golden or candidate files missing)"
  exit 1
fi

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
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

# CANDIDATE
# Registers keep their polarity, as in the block's synthesis.
gatesyn --top "$top" "${lib_flags[@]}" --threads 4 --same-polarity \
  -o in/netlist.v "${candidate[@]}" > synth.log 2>&1

# REFERENCE
gatesyn ref --top "$top" "${lib_flags[@]}" \
  -o in/reference.v --findings reference_findings.txt "${golden[@]}" > reference.log 2>&1

# JOB
# Scan is compared in functional mode only, as in the block's check.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: 4
budget_wall_s: 600
report_json: 'report.json'
log_file: 'equiv.log'
YAML
status=0
eqcheck --config job.yaml > equiv.out 2>&1 || status=$?
tail -n 2 equiv.out
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status)"
  exit 1
fi
echo "equivalence: PASS"
