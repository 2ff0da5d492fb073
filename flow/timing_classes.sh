#!/bin/bash
# Usage: flow/timing_classes.sh LANE_SIGNOFF_DIR TOP_SIGNOFF_DIR OUTPUT_DIR [DSP_PERIOD_PS]
# Groups the setup paths of the lane, the top and the flat block by class, from two sign-off runs'
# netlists and parasitics, one session a level side by side.
set -u
cd "$(dirname "$0")/.."
if [ $# -lt 3 ]; then
    echo "usage: $0 LANE_SIGNOFF_DIR TOP_SIGNOFF_DIR OUTPUT_DIR [DSP_PERIOD_PS]"
    exit 2
fi
export CLASS_LANE_RUN=$1 CLASS_TOP_RUN=$2 CLASS_OUT=$3
export CLASS_LANE_VIEWS=${CLASS_LANE_VIEWS:-build/dpd_lane}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
if [ $# -ge 4 ]; then
    export DSP_PERIOD_PS=$4
fi
mkdir -p "$CLASS_OUT"

pids=()
for level in lane top flat; do
    CLASS_LEVEL=$level sta -no_init -no_splash -threads 1 -exit flow/timing_classes.tcl \
        >"$CLASS_OUT/$level.log" 2>&1 &
    pids+=($!)
done
failed=0
for index in 0 1 2; do
    wait "${pids[$index]}" || failed=1
done
for level in lane top flat; do
    if ! grep -q "^DONE $level" "$CLASS_OUT/$level.log"; then
        grep -E '^(FAIL|Error|unparsed)' "$CLASS_OUT/$level.log" | head -5
        echo "FAIL $level classes (see $CLASS_OUT/$level.log)"
        failed=1
    else
        cat "$CLASS_OUT/classes_$level.txt"
    fi
done
exit $failed
