#!/bin/bash
# Usage: tests/flat_timing.sh [OUTPUT_DIR]
# TOP_DIR, LANE_DIR, TOP_CELL, LANE_CELL and TOP_SDC name the design, the base's by default.
set -u
cd "$(dirname "$0")/.."

export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export TOP_DIR=${TOP_DIR:-build/dpd_top}
export LANE_DIR=${LANE_DIR:-build/dpd_lane}
export TOP_CELL=${TOP_CELL:-dpd_top}
export LANE_CELL=${LANE_CELL:-dpd_lane}
export TOP_SDC=${TOP_SDC:-constraints/dpd_top.sdc}
output=${1:-build/own_flat}
mkdir -p "$output"

# SESSIONS
# Four sessions of one thread each run side by side.
pids=()
runs=()
for corner in slow fast; do
    for mode in func shift; do
        log=$output/${corner}_${mode}.log
        (
            start=$(date +%s)
            FLAT_CORNER=$corner SIGNOFF_MODE=$mode \
                sta -no_init -no_splash -threads 1 -exit tests/flat_timing.tcl >"$log" 2>&1
            status=$?
            echo "session $corner $mode took $(($(date +%s) - start)) s, exit $status" >>"$log"
            exit $status
        ) &
        pids+=($!)
        runs+=("$corner $mode")
    done
done

# RESULTS
# A session that stops early, or reports no slack, fails even without a FAIL line.
failed=0
for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    status=$?
    log=$output/${runs[$index]// /_}.log
    grep -E '^(PASS|FAIL) ' "$log"
    grep -E '^session ' "$log"
    grep -E '^Error' "$log"
    if [ $status -ne 0 ]; then
        failed=1
    fi
    if [ $status -ne 0 ] && ! grep -qE '^FAIL ' "$log" || ! grep -qE '^(PASS|FAIL) .* (setup|hold) worst' "$log"; then
        echo "FAIL ${runs[$index]} session, exit $status (see $log)"
        failed=1
    fi
done
exit $failed
