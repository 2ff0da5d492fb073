# patch_copy DIR PATCH FILE...
# Copies the files that PATCH touches into DIR/copy, applies it there, and leaves in copied the list of
# FILEs with each patched one replaced by its copy. Returns 2 if the patch does not apply.
patch_copy() {
    local dir=$1
    local patch=$2
    shift 2
    copied=()
    rm -rf "$dir"
    mkdir -p "$dir"
    for file in "$@"; do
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
}

# judge_copy NAME STATUS PATTERN LOG FAILURE
# A bad copy passes when its check failed with a line that matches PATTERN. FAILURE is the pattern of the
# line quoted when it failed for another reason. Counts into passed and failed.
judge_copy() {
    local name=$1
    local status=$2
    local pattern=$3
    local log=$4
    local failure=$5
    local line
    local verdict=
    line=$(grep -m1 -E "$pattern" "$log")
    if [ "$status" -eq 0 ]; then
        verdict="the check passed"
    elif [ "$status" -eq 2 ]; then
        verdict="patch not applied (see $(dirname "$log")/patch.log)"
    elif [ -z "$line" ]; then
        verdict="the check failed for another reason: $(grep -m1 -E "$failure" "$log")"
    fi
    if [ -z "$verdict" ]; then
        echo "PASS $name: $line"
        passed=$((passed + 1))
    else
        echo "FAIL $name: $verdict"
        failed=$((failed + 1))
    fi
}
