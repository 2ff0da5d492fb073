#!/bin/bash
# Usage: tests/power_breakdown_bad.sh WORK_DIR SIGNOFF_DIR NETLIST CLOCK_PINS BREAKDOWN_COMMAND
set -u
cd "$(dirname "$0")/.."

work=$1
signoff=$2
netlist=$3
clock_pins=$4
breakdown=$5
failed=0

# Copies the inputs for one case, changes them with the given command and runs the breakdown on them.
run_case() {
    local name=$1 change=$2
    local dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir/signoff/power" "$dir/signoff/activity"
    cp "$signoff/power/instances.tsv" "$dir/signoff/power/"
    cp "$signoff/activity/activity.tcl" "$dir/signoff/activity/"
    cp "$signoff/report.json" "$dir/signoff/"
    cp "$netlist" "$dir/final.v"
    cp "$clock_pins" "$dir/clock_pins.tsv"
    (cd "$dir" && eval "$change") || { echo "FAIL $name: the bad copy could not be made"; failed=1; return 1; }
    $breakdown --signoff "$dir/signoff" --netlist "$dir/final.v" --clock-pins "$dir/clock_pins.tsv" \
        --out "$dir/out" > "$dir/run.log" 2>&1
}

# $1 case, $2 change, $3 message that the run must stop with
expect_failure() {
    run_case "$1" "$2"
    local status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL $1: the breakdown passed"
        failed=1
    elif grep -q -- "$3" "$work/$1/run.log"; then
        echo "PASS $1: $(grep -m1 -o 'FAIL: .*' "$work/$1/run.log")"
    else
        echo "FAIL $1: exit $status without '$3' (see $work/$1/run.log)"
        failed=1
    fi
}

# UNCHANGED COPY
if run_case unchanged true; then
    echo "PASS unchanged: $(tail -1 "$work/unchanged/run.log")"
else
    echo "FAIL unchanged: the copy does not pass (see $work/unchanged/run.log)"
    failed=1
fi

# BAD COPIES
cut_instances() {
    local file=signoff/power/instances.tsv
    head -n $(( $(wc -l < $file) / 2 )) $file > cut && mv cut $file
}
raise_power() {
    python3 -c 'import json; path = "signoff/report.json"; report = json.load(open(path))
report["figures"]["power_mw"] *= 1.05; json.dump(report, open(path, "w"))'
}
break_activity_line() {
    sed -i '100s/ [^ ]*}$/}/' signoff/activity/activity.tcl
    sed -n 100p signoff/activity/activity.tcl | grep -q '^set .*{[^ ]*}$'
}
rename_register() {
    sed -i 's/u_regs\.cfg_ack/u_trace.cfg_ack/g' final.v signoff/power/instances.tsv signoff/activity/activity.tcl \
        clock_pins.tsv
}
expect_failure truncated cut_instances 'is in the netlist but not in instances.tsv'
expect_failure power_raised raise_power 'the groups give power_mw .* more than 2%'
expect_failure activity_line break_activity_line 'activity.tcl line 100 does not parse'
expect_failure unknown_register rename_register 'match no line of UNITS: u_trace.cfg_ack'
exit $failed
