#!/bin/bash
# Usage: flow/phy_margins.sh LANE_SIGNOFF_DIR [DSP_PERIOD_PS]
# Setup (SS) and hold (FF) slack of the lane's drive code outputs and photodiode inputs at the PHY.
# Fails on a missing input, a session that ends in error, or a negative margin. Each corner's sta log
# stays in build/phy_margins.
set -u
cd "$(dirname "$0")/.."
if [ $# -lt 1 ]; then
    echo "usage: $0 LANE_SIGNOFF_DIR [DSP_PERIOD_PS]"
    exit 2
fi
export MARGIN_RUN=$1
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
if [ $# -ge 2 ]; then
    export DSP_PERIOD_PS=$2
fi
logs=build/phy_margins
mkdir -p "$logs"
failed=0
for corner in SS FF; do
    log=$logs/$corner.log
    MARGIN_CORNER=$corner sta -no_init -no_splash -threads 1 -exit flow/phy_margins.tcl > "$log" 2>&1 || failed=1
    grep -E '^(MET|MISS|FAIL) |^Error' "$log"
    grep -qE '^(MET|MISS) ' "$log" || failed=1
    grep -qE '^MISS ' "$log" && failed=1
done
exit $failed
