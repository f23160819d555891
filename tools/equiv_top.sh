#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv_top.sh
# Equivalence of a top netlist with hardened blocks
# -----------------------------------------------------------------------------
set -euo pipefail

top=$1 work=$2 netlist=$3 stages=$4 clocks=$5 scan_enable=$6 scan_out=$7 blocks=$8
shift 8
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

# Hardened blocks are compared at their pins, and the scan outputs, which
# the RTL ties or leaves to the blocks, are off both sides.
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
box_args=()
for block in $blocks; do box_args+=(--blackbox "$block"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port "$scan_out" \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "$@"

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
    golden_x=dont_care
fi

# With two clocks the control rule is off, so glitches and crossings are
# left to sign-off's crossing check.
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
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
clock: [${clock_list%, }]
control_rule: off
constants: {$scan_enable: 0}
hints: ['stages']
threads: ${FLOW_THREADS:-4}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
