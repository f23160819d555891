#!/bin/bash
# -----------------------------------------------------------------------------
# phase_runs.sh
# Bench run lists of both steppings at several core periods
# -----------------------------------------------------------------------------
# phase_runs.sh LOG_DIR JOBS TIMEOUT PERIODS -- STEPPING:BENCH:RUN_LIST[:START_ARGS] ...
set -uo pipefail

log_dir=$1
jobs=$2
timeout_s=$3
periods=$4
shift 4
[ "${1:-}" = "--" ] || { echo "ERROR: usage: $0 LOG_DIR JOBS TIMEOUT PERIODS -- STEPPING:BENCH:RUN_LIST ..."; exit 1; }
shift

# A run passes as in the bench make file: its last line, less FIGURE, "- "
# and blank lines, is BENCH PASS, and no line says BENCH FAIL.
judge() {
    local log=$1
    local last
    last=$(grep -v -E '^(FIGURE |- |\s*$)' "$log" | tail -1)
    [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"
}

run_one() {
    local stepping=$1 bench=$2 name=$3 period=$4 args=$5
    local log=$log_dir/$stepping/$name@$period.log
    local cpu=$log_dir/$stepping/$name@$period.cpu
    /usr/bin/time -o "$cpu" -f '%U %S' timeout "$timeout_s" "$bench" $args "+period_ns=$period" > "$log" 2>&1
    echo "exit $?" >> "$cpu"
}
export -f run_one
export log_dir timeout_s

# Run table
rm -rf "$log_dir"
mkdir -p "$log_dir"
table=$log_dir/runs.tsv
: > "$table"
missing=0
for entry in "$@"; do
    IFS=: read -r stepping bench run_list start_args <<< "$entry"
    mkdir -p "$log_dir/$stepping"
    if [ ! -x "$bench" ]; then
        echo "ERROR: stepping $stepping: no bench at $bench"
        missing=1
        continue
    fi
    if [ ! -s "$run_list" ]; then
        echo "ERROR: stepping $stepping: no run list at $run_list"
        missing=1
        continue
    fi
    while read -r args; do
        [ -n "$args" ] || continue
        name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
        for period in $periods; do
            printf '%s\t%s\t%s\t%s\t%s\n' "$stepping" "$bench" "$name" "$period" "$args $start_args" >> "$table"
        done
    done < "$run_list"
done
[ -s "$table" ] || { echo "ERROR: no run to do"; exit 1; }

# Runs
echo "phase runs: $(wc -l < "$table") runs, $jobs at a time, logs in $log_dir"
tr '\t' '\n' < "$table" | tr '\n' '\0' \
    | xargs -0 -n 5 -P "$jobs" bash -c 'run_one "$@"' run_one

# Results
passed=0
failed=0
printf '%-9s %-22s %-7s %-6s %7s  %s\n' stepping run period result cpu_s "first error"
while IFS=$'\t' read -r stepping bench name period args; do
    log=$log_dir/$stepping/$name@$period.log
    cpu=$log_dir/$stepping/$name@$period.cpu
    seconds=$(awk 'NR == 1 && NF == 2 { printf "%.1f", $1 + $2 }' "$cpu" 2>/dev/null)
    status=$(sed -n 's/^exit //p' "$cpu" 2>/dev/null)
    if [ -f "$log" ] && judge "$log"; then
        passed=$((passed + 1))
        printf '%-9s %-22s %-7s %-6s %7s\n' "$stepping" "$name" "$period" PASS "${seconds:--}"
    else
        failed=$((failed + 1))
        error=$(grep -m1 '^ERROR' "$log" 2>/dev/null)
        [ "$status" = 124 ] && error="timed out after $timeout_s s"
        [ -n "$error" ] || error="no verdict (exit ${status:-unknown})"
        printf '%-9s %-22s %-7s %-6s %7s  %s\n' "$stepping" "$name" "$period" FAIL "${seconds:--}" "$error"
    fi
done < "$table"

echo "phase-runs: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$missing" -eq 0 ]
