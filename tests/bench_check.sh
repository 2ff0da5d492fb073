#!/usr/bin/env bash
# Usage: tests/bench_check.sh WORK BENCH LABEL SOURCES... -- SIMULATE...
# The bench's top module is named as its file, and it ends a passing run with LABEL in capitals and PASS.
set -u
work=$1
bench=$2
label=$3
shift 3
sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sources+=("$1")
    shift
done
shift

rm -rf "$work"
mkdir -p "$work"
printf '%s\n' "${sources[@]}" "$bench" > "$work/sources.f"

start=$(date +%s.%N)
"$@" "$work/sources.f" "$(basename "$bench" .sv)" "$work/sim.log"
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -E '^(PASS|FAIL|NOTE) ' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^${label^^} PASS" "$work/sim.log"; then
    grep -v -E '^(PASS|FAIL|NOTE) ' "$work/sim.log" | tail -5
    printf '%s failed after %.1f s (%s)\n' "$label" "$seconds" "$work/sim.log"
    exit 1
fi
printf '%s passed in %.1f s\n' "$label" "$seconds"
