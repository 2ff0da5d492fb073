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
printf '%s\n' "${sources[@]}" tests/lane_swap_tb.sv > "$work/sources.f"

start=$(date +%s.%N)
"$@" "$work/sources.f" lane_swap_tb "$work/sim.log"
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -E '^(PASS|FAIL|NOTE) ' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^LANE SWAP PASS' "$work/sim.log"; then
    grep -v -E '^(PASS|FAIL|NOTE) ' "$work/sim.log" | tail -5
    printf 'lane swap check failed after %.1f s (%s)\n' "$seconds" "$work/sim.log"
    exit 1
fi
printf 'lane swap check passed in %.1f s\n' "$seconds"
