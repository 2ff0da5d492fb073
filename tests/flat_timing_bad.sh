#!/bin/bash
# Usage: tests/flat_timing_bad.sh [OUTPUT_DIR]
# TOP_DIR, LANE_DIR, TOP_CELL, LANE_CELL and TOP_SDC name the design, the base's by default.
set -u
cd "$(dirname "$0")/.."

export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export TOP_DIR=${TOP_DIR:-build/dpd_top}
export LANE_DIR=${LANE_DIR:-build/dpd_lane}
export TOP_CELL=${TOP_CELL:-dpd_top}
export LANE_CELL=${LANE_CELL:-dpd_lane}
export TOP_SDC=${TOP_SDC:-constraints/dpd_top.sdc}
output=${1:-build/own_flat/bad}
mkdir -p "$output"

# SCALED LANE PARASITICS
# Every resistance and capacitance of the lane is taken 30 times, so its paths must miss setup.
scaled=$output/lane_scaled.spef
awk '
    /^\*D_NET/ { $3 = $3 * 30; print; next }
    /^\*CAP/ || /^\*RES/ { section = 1; print; next }
    /^\*/ { section = 0; print; next }
    section && NF >= 3 { $NF = $NF * 30; print; next }
    { print }
' "$LANE_DIR/final.spef" >"$scaled" || exit 1

# UNCLOCKED REGISTER
# One register's clock pin is held at 0, so its input must be counted as unconstrained. The leading * takes
# the derivative's u_top. and matches no lane's register, since it stops at the hierarchy divider.
extra=$output/extra.sdc
echo 'set_case_analysis 0 [get_pins {*u_correlator.accum_port_wdata[39]$_DFFE_PP_/CLK}]' >"$extra"

# HOLD UNCERTAINTY
# A hold uncertainty of 40 ps in place of 10 takes 30 ps from every hold check, more than the margin.
uncertain=$output/uncertain.sdc
echo 'set_clock_uncertainty -hold 40 [all_clocks]' >"$uncertain"

# CASES
# Each case runs the slow functional session with one input spoiled and names the line that must fail.
# The case without a lane SPEF stops at once, so six sessions of one thread run at a time.
names=(insertion port_skew slvt parasitics missing_spef unconstrained hold_margin)
settings=(
    "INSERTION_LIMIT=100"
    "PORT_SKEW_LIMIT=1"
    "SLVT_LIMIT=0.01"
    "LANE_SPEF=$scaled"
    "LANE_SPEF=$output/absent.spef"
    "EXTRA_SDC=$extra"
    "EXTRA_SDC=$uncertain"
)
expected=(
    "^FAIL slow func insertion max"
    "^FAIL slow func lane port registers"
    "^FAIL slow func SLVT"
    "^FAIL slow func setup worst -"
    "^FAIL slow func missing input"
    "^FAIL slow func unconstrained endpoints [1-9]"
    "^FAIL slow func hold worst"
)

pids=()
for index in "${!names[@]}"; do
    log=$output/${names[$index]}.log
    (
        start=$(date +%s)
        env ${settings[$index]} FLAT_CORNER=slow SIGNOFF_MODE=func \
            sta -no_init -no_splash -threads 1 -exit tests/flat_timing.tcl >"$log" 2>&1
        status=$?
        echo "session ${names[$index]} took $(($(date +%s) - start)) s, exit $status" >>"$log"
        exit $status
    ) &
    pids+=($!)
done

# VERDICTS
# A case passes only when its session exits non-zero with the expected line, and the limit cases still
# time the design, so that they fail for their own reason.
failed=0
for index in "${!names[@]}"; do
    wait "${pids[$index]}"
    status=$?
    log=$output/${names[$index]}.log
    line=$(grep -E "${expected[$index]}" "$log" | head -1)
    timed=yes
    if [ $index -lt 3 ] && ! grep -qE '^PASS slow func setup worst' "$log"; then
        timed=no
    fi
    if [ $status -ne 0 ] && [ -n "$line" ] && [ $timed = yes ]; then
        echo "PASS bad case ${names[$index]} failed as expected: $line"
    else
        echo "FAIL bad case ${names[$index]} exit $status, expected '${expected[$index]}' (see $log)"
        failed=1
    fi
done
rm -f "$scaled" "$extra" "$uncertain"
exit $failed
