#!/bin/bash
set -u
lane_def=$1
abstract=$2
work=$3
shift 3

# Makes the bad copy of one case and runs the check on it.
check_copy() {
    local name=$1
    local dir=$work/$name
    shift
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! BAD_CASE=$name BAD_DIR=$dir LANE_DEF=$lane_def LANE_ABSTRACT=$abstract \
            "$@" tests/cases/lane_check_bad.tcl > "$dir/copy.log" 2>&1; then
        return 2
    fi
    LANE_DEF=$dir/lane.def LANE_ABSTRACT=$dir/dpd_lane.lef PHY_LEF=views/dpd_txphy.lef \
        LANE_FLOW_SCRIPTS="$(cat "$dir/scripts")" "$@" flow/check_floorplan.tcl > "$dir/check.log" 2>&1
}

# UNCHANGED COPY
check_copy none "$@"
if [ $? -eq 2 ]; then
    echo "no copy of the lane made (see $work/none/copy.log)"
    exit 1
fi

# BAD COPIES
passed=0
failed=0
while read -r name check pattern; do
    [ -z "$name" ] && continue
    check_copy "$name" "$@"
    status=$?
    line=$(grep -sE "^(PASS|FAIL) $check: " "$work/$name/check.log")
    before=$(grep -E "^(PASS|FAIL) $check: " "$work/none/check.log")
    if [ $status -eq 0 ]; then
        verdict="the check passed"
    elif [ $status -eq 2 ]; then
        verdict="no bad copy made (see $work/$name/copy.log)"
    elif ! grep -q "^FAIL $check: " <<< "$line"; then
        verdict="$check did not fail"
    elif ! grep -qE -- "$pattern" <<< "$line"; then
        verdict="$check failed for another reason"
    elif [ "$line" = "$before" ]; then
        verdict="$check fails the unchanged copy alike"
    else
        verdict=
    fi
    if [ -z "$verdict" ]; then
        echo "PASS $name: $line"
        passed=$((passed + 1))
    else
        echo "FAIL $name: $verdict: ${line:-no line for $check}"
        failed=$((failed + 1))
    fi
done < "${LANE_CHECK_CASES:-tests/cases/lane_check_bad.txt}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
