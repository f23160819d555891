#!/bin/bash
# -----------------------------------------------------------------------------
# check.sh
# Landing checks: bench, flow to placement, early sign-off
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

# A step passes only on exit status 0; its log stays in build/check
step() {
    local name=$1
    shift
    mkdir -p build/check
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/check/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
        tail -3 "build/check/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
        tail -40 "build/check/$name.log"
    fi
}

# Sign-off groups that need only the sources
step top_function  signoff run signoff/cbc_top.toml   -j "$THREADS" --only lock,design,bench,mutants,coverage --out build/signoff/check_top
step slice_function signoff run signoff/cbc_slice.toml -j "$THREADS" --only lock,design,bench,mutants,coverage --out build/signoff/check_slice

# Flow through global placement, equivalence, early sign-off, floorplan targets
step flow make ci-flow FLOW_THREADS="$THREADS"

# Project scripts: four-state reset check on the RTL, scan shift on the
# routed slice and the placed top
step reset_xcheck make reset-xcheck
step scan_shift make scan-shift

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
