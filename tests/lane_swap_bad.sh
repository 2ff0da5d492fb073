#!/usr/bin/env bash
set -u
work=$1
shift
sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sources+=("$1")
    shift
done
shift
source tests/bad_copies.sh

# Runs the check on a copy of rtl/ with one patch applied. Each patch names, on a line of its own before
# the diff, the FAIL line that it must cause.
check_copy() {
    local name=$1
    local patch=$2
    shift 2
    local dir=$work/$name
    local copied=()
    rm -rf "$dir"
    mkdir -p "$dir/copy"
    cp -r rtl "$dir/copy/rtl"
    for file in "${sources[@]}"; do
        case $file in
            rtl/*) copied+=("$dir/copy/$file") ;;
            *) copied+=("$file") ;;
        esac
    done
    if [ -n "$patch" ] && ! patch -s -p1 -d "$dir/copy" < "$patch" > "$dir/patch.log" 2>&1; then
        return 2
    fi
    tests/bench_check.sh "$dir/run" tests/lane_swap_tb.sv "lane swap" "${copied[@]}" -- "$@" > "$dir/check.log" 2>&1
}

# UNCHANGED COPY
check_copy none "" "$@"
if [ $? -ne 0 ]; then
    echo "FAIL none: the unchanged RTL fails the check (see $work/none/check.log)"
    exit 1
fi
echo "PASS none: $(tail -1 "$work/none/check.log")"

# BAD COPIES
passed=0
failed=0
patches=(tests/cases/lane_swap_*.patch)
if [ ! -e "${patches[0]}" ]; then
    echo "FAIL no patches in tests/cases"
    exit 1
fi
for patch in "${patches[@]}"; do
    name=$(basename "$patch" .patch)
    name=${name#lane_swap_}
    pattern=$(sed -n 's/^Expect: //p' "$patch" | head -1)
    if [ -z "$pattern" ]; then
        echo "FAIL $name: $patch names no expected FAIL line"
        failed=$((failed + 1))
        continue
    fi
    check_copy "$name" "$patch" "$@"
    judge_copy "$name" $? "$pattern" "$work/$name/check.log" '^FAIL '
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
