#!/usr/bin/env bash
set -u
work=$1
shift

# Each case changes the sequencer's window count in a copy of rtl/ and runs the one long run that must
# fail on it, for the reason that its pattern names. The unchanged RTL is bench-long's own run.
count_step="window_count <= window_count + 16'd1;"
cases=(
    "count_bit13_stuck window_limit limited run: run ended|s/$count_step/window_count <= (window_count + 16'd1) \& 16'hDFFF;/"
    "count_saturates window_wrap open run at 65536 windows: CAL_STATUS|s/$count_step/window_count <= (\&window_count) ? window_count : window_count + 16'd1;/"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
    read -r name run rest <<< "${entry%%|*}"
    pattern=$rest
    expression=${entry#*|}
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    sed -i "$expression" "$dir/rtl/dpd_sequencer.sv"
    if cmp -s rtl/dpd_sequencer.sv "$dir/rtl/dpd_sequencer.sv"; then
        echo "FAIL $name: the copy is unchanged"
        failed=$((failed + 1))
        continue
    fi
    make --no-print-directory bench-long BENCH_LONG_DIR="$dir/bench" BENCH_LONG_RTL_DIR="$dir/rtl" \
        BENCH_LONG_RUNS="$run" "$@" > "$dir/check.log" 2>&1
    status=$?
    line=$(grep -m1 -F "BENCH FAIL" "$dir/bench/$run.log" 2>/dev/null | grep -F "$pattern")
    if [ $status -eq 0 ]; then
        echo "FAIL $name: $run passed"
        failed=$((failed + 1))
    elif [ -z "$line" ]; then
        echo "FAIL $name: $run failed for another reason: $(grep -m1 -e 'BENCH FAIL' -e 'Error' "$dir/check.log")"
        failed=$((failed + 1))
    else
        echo "PASS $name: $line"
        passed=$((passed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
