#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv.sh
# Equivalence of a scan-stitched netlist against the RTL
# -----------------------------------------------------------------------------
set -euo pipefail

top=$1 work=$2 netlist=$3 stages=$4 clock=$5 scan_enable=$6 scan_out=$7
shift 7
libs=()
while [[ $1 != -- ]]; do libs+=("$1"); shift; done
shift

# The checker refuses inputs in its working folder and paths through a link,
# so everything is copied one folder below the real working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/stages"
mkdir -p "$work/ref" "$work/net"
cp "$netlist" "$work/net/$top.v"
cp -r "$stages" "$work/stages"

# The netlist comes without its scan outputs, and the reference drops them too.
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port "$scan_out" \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "$@"

# An x, an undriven net or a case pragma of the RTL lets any value pass.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
    golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/$top.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['$clock']
constants: {$scan_enable: 0}
hints: ['stages']
threads: ${FLOW_THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
