#!/usr/bin/env bash
set -u
work=$1
shift
rtl=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    rtl+=("$1")
    shift
done
shift
models=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    models+=("$1")
    shift
done
shift

source tests/bad_copies.sh

# Runs the check on a netlist of the RTL with one patch applied to a copy of the files it touches.
check_copy() {
    local dir=$work/$1
    local patch=$2
    shift 2
    patch_copy "$dir" "$patch" "${rtl[@]}" || return
    tests/reset_x_netlist.sh "$dir/run" "${copied[@]}" -- "${models[@]}" -- "$@" > "$dir/check.log" 2>&1
}

# UNCHANGED COPY
check_copy none "" "$@"
if [ $? -ne 0 ]; then
    echo "FAIL none: the netlist of the unchanged RTL fails the check (see $work/none/check.log)"
    exit 1
fi

# BAD COPIES
# The RTL check's cases, and those that only a netlist shows
passed=0
failed=0
while read -r name patch pattern; do
    [ -z "$name" ] && continue
    check_copy "$name" "tests/cases/$patch" "$@"
    judge_copy "$name" $? "$pattern" "$work/$name/check.log" '^FAIL |failed'
done < <(cat tests/cases/reset_x_bad.txt tests/cases/reset_x_netlist_bad.txt)
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
