#!/usr/bin/env bash
set -u
work=$1
period_ns=$2
shift 2
sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sources+=("$1")
    shift
done
shift
source tests/bad_copies.sh

# One run of the main bench, judged as the bench's runs are: BENCH PASS and no BENCH FAIL.
bench_run() {
    local run=$1
    local test=$2
    shift 2
    local files=()
    while [ "$1" != "--" ]; do
        files+=("$1")
        shift
    done
    shift
    mkdir -p "$run"
    printf '%s\n' "${files[@]}" tb/dpd_ref_pkg.sv tb/dpd_tb.sv > "$run/sources.f"
    "$@" "$run/sources.f" dpd_tb "$run/sim.log" +test="$test" +period_ns="$period_ns"
    grep -E '^BENCH (FAIL|PASS)' "$run/sim.log" | head -20
    grep -q '^BENCH PASS' "$run/sim.log" && ! grep -q 'BENCH FAIL' "$run/sim.log"
}

# Runs one check on the RTL with one patch applied to a copy of the files it touches: the race bench, or
# the main bench's run of that name.
check_copy() {
    local dir=$work/$1
    local patch=$2
    local check=$3
    shift 3
    patch_copy "$dir" "$patch" "${sources[@]}" || return
    if [ "$check" = race ]; then
        tests/bench_check.sh "$dir/run" tests/reset_race_tb.sv "reset race check" "${copied[@]}" -- "$@" \
            > "$dir/check.log" 2>&1
    else
        bench_run "$dir/run" "$check" "${copied[@]}" -- "$@" > "$dir/check.log" 2>&1
    fi
}

# UNCHANGED COPY
for check in race dsp_pulse hclk_reset; do
    check_copy "none_$check" "" "$check" "$@"
    if [ $? -ne 0 ]; then
        echo "FAIL none: the unchanged RTL fails the $check check (see $work/none_$check/check.log)"
        exit 1
    fi
done

# BAD COPIES
passed=0
failed=0
while read -r name patch check pattern; do
    [ -z "$name" ] && continue
    check_copy "$name" "tests/cases/$patch" "$check" "$@"
    judge_copy "$name" $? "$pattern" "$work/$name/check.log" '^(BENCH )?FAIL'
done < tests/cases/reset_race_bad.txt
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
