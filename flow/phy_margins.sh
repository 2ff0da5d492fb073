#!/bin/bash
# Usage: flow/phy_margins.sh LANE_SIGNOFF_DIR [DSP_PERIOD_PS]
# Setup (SS) and hold (FF) slack of the lane's drive code outputs and photodiode inputs at the PHY.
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
failed=0
for corner in SS FF; do
    MARGIN_CORNER=$corner sta -no_init -no_splash -threads 1 -exit flow/phy_margins.tcl > /tmp/phy_margins_$$.log 2>&1 || failed=1
    grep -E '^(MET|MISS|FAIL) |^Error' /tmp/phy_margins_$$.log
    grep -qE '^(MET|MISS) ' /tmp/phy_margins_$$.log || failed=1
    rm -f /tmp/phy_margins_$$.log
done
exit $failed
