#!/usr/bin/env bash
set -u
work=$1
shift
sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sources+=("$1")
    shift
done
shift

rm -rf "$work"
mkdir -p "$work"
printf '%s\n' "${sources[@]}" tests/reset_x_tb.sv > "$work/sources.f"

start=$(date +%s.%N)
"$@" "$work/sources.f" reset_x_tb "$work/sim.log"
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -E '^(PASS|FAIL|NOTE) ' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^RESET X CHECK PASS' "$work/sim.log"; then
    grep -v -E '^(PASS|FAIL|NOTE) ' "$work/sim.log" | tail -5
    printf 'reset X check failed after %.1f s (%s)\n' "$seconds" "$work/sim.log"
    exit 1
fi
printf 'reset X check passed in %.1f s\n' "$seconds"
