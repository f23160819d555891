#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# constraints.sh
# Hand-off constraints of one level, one file a mode
# -----------------------------------------------------------------------------
set -euo pipefail

level=${1:?level}
sdc=${2:?constraints file}
helper=${3:?sourced helper}
folder=${4:?output folder}
shift 4
modes=("$@")
[[ ${#modes[@]} -gt 0 ]] || { echo "constraints: no mode given" >&2; exit 1; }

# Level constraints
# The helper is sourced by its installed path. The copy sources it from
# beside itself, so that the folder stands alone.
count=$(grep -c -x -F "source $helper" "$sdc" || true)
if [[ $count -ne 1 ]]; then
    echo "constraints: $sdc sources $helper $count times, expected once" >&2
    exit 1
fi
sed "s#^source $helper\$#source [file join [file dirname [info script]] sdc.tcl]#" "$sdc" > "$folder/$level.sdc"
if grep -q -E '^\s*source\s+/' "$folder/$level.sdc"; then
    echo "constraints: $sdc sources another installed file" >&2
    exit 1
fi
cp "$helper" "$folder/sdc.tcl"

# One file a mode
# Both levels read the mode from SIGNOFF_MODE, the slice from the
# environment first and the top from the global variable first, so both are
# set. The files serve the routed netlists, so the port budgets count from
# the built clock tree.
for mode in "${modes[@]}"; do
    cat > "$folder/${level}_$mode.sdc" <<EOF
# -----------------------------------------------------------------------------
# ${level}_$mode.sdc
# $level constraints in $mode mode, written by flow/handoff/constraints.sh
# -----------------------------------------------------------------------------
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE      $mode
set ::clock_tree_built  1
source [file join [file dirname [info script]] $level.sdc]
EOF
done
