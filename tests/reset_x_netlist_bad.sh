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

# Runs the check on a netlist of the RTL with one patch applied to a copy of the files it touches.
check_copy() {
    local name=$1
    local patch=$2
    shift 2
    local dir=$work/$name
    local copied=()
    rm -rf "$dir"
    mkdir -p "$dir"
    for file in "${rtl[@]}"; do
        if [ -n "$patch" ] && grep -q "^+++ b/$file\$" "$patch"; then
            mkdir -p "$dir/copy/$(dirname "$file")"
            cp "$file" "$dir/copy/$file"
            copied+=("$dir/copy/$file")
        else
            copied+=("$file")
        fi
    done
    if [ -n "$patch" ] && ! patch -s -p1 -d "$dir/copy" < "$patch" > "$dir/patch.log" 2>&1; then
        return 2
    fi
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
    status=$?
    line=$(grep -m1 -E "$pattern" "$work/$name/check.log")
    if [ $status -eq 0 ]; then
        verdict="the check passed"
    elif [ $status -eq 2 ]; then
        verdict="patch not applied (see $work/$name/patch.log)"
    elif [ -z "$line" ]; then
        verdict="the check failed for another reason: $(grep -m1 -E '^FAIL |failed' "$work/$name/check.log")"
    else
        verdict=
    fi
    if [ -z "$verdict" ]; then
        echo "PASS $name: $line"
        passed=$((passed + 1))
    else
        echo "FAIL $name: $verdict"
        failed=$((failed + 1))
    fi
done < <(cat tests/cases/reset_x_bad.txt tests/cases/reset_x_netlist_bad.txt)
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
