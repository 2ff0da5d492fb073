#!/usr/bin/env bash
set -u
work=$1
top=$2
chains=$3
netlist=$4
shift 4
[ "${1:-}" = "--" ] && shift

# UNCHANGED NETLIST
mkdir -p "$work"
tests/scan_shift.sh "$work/none" "$top" "$chains" "$netlist" -- "$@" > "$work/none.log" 2>&1
if [ $? -ne 0 ]; then
    echo "FAIL none: the unchanged netlist fails the check (see $work/none.log)"
    exit 1
fi

# Instance whose pin a case ties low: the middle flop of a chain, or the first clock gate
victim() {
    local where=$1
    if [ "$where" = gate ]; then
        grep -m1 -E '^ *ICGx' "$netlist" | awk '{ sub(/^\\/, "", $2); print $2 }'
    else
        local list=$work/none/trace/chain_${where#chain}.txt
        sed -n "$(( ($(wc -l < "$list") + 1) / 2 ))p" "$list"
    fi
}

# BAD COPIES
passed=0
failed=0
while read -r name where pin pattern; do
    [ -z "$name" ] && continue
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    instance=$(victim "$where")
    copy=$dir/$(basename "$(dirname "$netlist")")/$(basename "$netlist")
    mkdir -p "$(dirname "$copy")"
    INSTANCE=${instance##*/} PIN=$pin perl -0777 -pe \
        '$count = s/((?:^|\s)\\?\Q$ENV{INSTANCE}\E\s+\([^;]*?\.\Q$ENV{PIN}\E\()[^()]*\)/${1}1\x27b0)/g;
         END { exit($count == 1 ? 0 : 1) }' "$netlist" > "$copy"
    if [ $? -ne 0 ] || [ -z "$instance" ]; then
        echo "FAIL $name: no copy made with $pin of ${instance:-no instance} tied low"
        failed=$((failed + 1))
        continue
    fi
    tests/scan_shift.sh "$dir/run" "$top" "$chains" "$copy" -- "$@" > "$dir/check.log" 2>&1
    status=$?
    line=$(grep -m1 -E "$pattern" "$dir/check.log")
    if [ $status -eq 0 ]; then
        echo "FAIL $name: the check passed with $pin of $instance tied low"
        failed=$((failed + 1))
    elif [ -z "$line" ]; then
        echo "FAIL $name: the check failed for another reason: $(grep -m1 '^FAIL ' "$dir/check.log")"
        failed=$((failed + 1))
    else
        echo "PASS $name ($pin of $instance tied low): $line"
        passed=$((passed + 1))
    fi
done < tests/cases/scan_shift_bad.txt
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
