#!/bin/bash
set -u
folder=$1
remade=$2
work=$3

model=dpd_lane/dpd_lane_ss.lib
abstract=$folder/dpd_top/dpd_top.lef
hash_of() {
    sha256sum < "$1" | cut -d ' ' -f 1
}

for path in "$folder/MANIFEST.txt" "$remade/$model" "$abstract" "$folder/dpd_top/dpd_top_ss.lib"; do
    if [ ! -f "$path" ]; then
        echo "FAIL: $path is missing"
        exit 1
    fi
done

# Runs a check on a bad copy; it must fail, and for the reason given.
passed=0
failed=0
expect_failure() {
    local name=$1
    local pattern=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    local line
    line=$(grep -m 1 -E -- "$pattern" "$work/$name.log")
    if [ $status -eq 0 ]; then
        echo "FAIL $name: the check passed"
        failed=$((failed + 1))
    elif [ -z "$line" ]; then
        echo "FAIL $name: the check failed for another reason (see $work/$name.log)"
        failed=$((failed + 1))
    else
        echo "PASS $name: $line"
        passed=$((passed + 1))
    fi
}

# Writes a manifest of FROM, read from standard input, for a copy in TO. The paths of databases, logs
# and outputs are relative to the manifest's folder, so they are taken again from the copy.
rebase() {
    local from=$1
    local to=$2
    local line kind level hash path rest
    while IFS= read -r line; do
        read -r kind level hash path rest <<< "$line"
        case $kind in
            database|log|output)
                line="$kind $level $hash $(realpath -m --relative-to="$to" "$from/$path")${rest:+ $rest}" ;;
        esac
        echo "$line"
    done
}

rm -rf "$work"
mkdir -p "$work"

# UNSPOILED COPY
# A copy with its manifest rebased and nothing spoiled must pass, so that each case below fails only by
# what it changes.
copy=$work/unspoiled
cp -r "$folder" "$copy"
rebase "$folder" "$copy" < "$folder/MANIFEST.txt" > "$copy/MANIFEST.txt"
if tests/handoff_check.sh "$copy" "$remade" "$model" > "$work/unspoiled.log" 2>&1; then
    echo "PASS unspoiled: $(tail -n 1 "$work/unspoiled.log")"
    passed=$((passed + 1))
else
    echo "FAIL unspoiled: the check failed (see $work/unspoiled.log)"
    failed=$((failed + 1))
fi

# STALE MODEL
# The lane's SS model with its first delay 10 ps longer, as a model of another database would be, and its
# hash written into the manifest, so that only the model made again can show it.
copy=$work/stale_model
cp -r "$folder" "$copy"
awk '!done && /values\("/ {
        match($0, /[0-9.]+/)
        $0 = substr($0, 1, RSTART - 1) (substr($0, RSTART, RLENGTH) + 10) substr($0, RSTART + RLENGTH)
        done = 1
    } {print}' "$folder/$model" > "$copy/$model"
awk -v name="$model" -v hash="$(hash_of "$copy/$model")" \
    '$1 == "file" && $3 == name {$2 = hash} {print}' "$folder/MANIFEST.txt" |
    rebase "$folder" "$copy" > "$copy/MANIFEST.txt"
expect_failure stale_model "^FAIL remade $model: differs" \
    tests/handoff_check.sh "$copy" "$remade" "$model"

# EDITED VIEW
# A line added to the functional constraints after the manifest was written.
copy=$work/edited_view
cp -r "$folder" "$copy"
rebase "$folder" "$copy" < "$folder/MANIFEST.txt" > "$copy/MANIFEST.txt"
echo "set_false_path -from [get_ports hsel]" >> "$copy/dpd_top/dpd_top_func.sdc"
expect_failure edited_view "^FAIL file dpd_top/dpd_top_func.sdc: hash differs" \
    tests/handoff_check.sh "$copy" "$remade" "$model"

# CHANGED DATABASE
# The manifest names a copy of the lane's database, which is changed after the manifest is written, as
# a run of the lane after the hand-off would change it.
copy=$work/changed_database
cp -r "$folder" "$copy"
database=$(awk '$1 == "database" && $2 == "dpd_lane" {print $4}' "$folder/MANIFEST.txt")
changed=$work/changed_lane/$(basename "$database")
mkdir -p "$(dirname "$changed")"
cp "$folder/$database" "$changed"
rebase "$folder" "$copy" < "$folder/MANIFEST.txt" |
    awk -v path="$(realpath -m --relative-to="$copy" "$changed")" \
    '$1 == "database" && $2 == "dpd_lane" {$4 = path} {print}' > "$copy/MANIFEST.txt"
echo >> "$changed"
expect_failure changed_database "^FAIL database dpd_lane: .* has changed since the hand-off" \
    tests/handoff_check.sh "$copy" "$remade" "$model"

# ABSOLUTE PATH
# The top's database named by its absolute path, which is the right file but would not move with the folder.
copy=$work/absolute_path
cp -r "$folder" "$copy"
database=$(awk '$1 == "database" && $2 == "dpd_top" {print $4}' "$folder/MANIFEST.txt")
rebase "$folder" "$copy" < "$folder/MANIFEST.txt" |
    awk -v path="$(realpath "$folder/$database")" '$1 == "database" && $2 == "dpd_top" {$4 = path} {print}' \
    > "$copy/MANIFEST.txt"
expect_failure absolute_path "^FAIL database dpd_top: /.* is absolute" \
    tests/handoff_check.sh "$copy" "$remade" "$model"

# ABSTRACT
# Lanes 0 and 1 swapped on the north edge, and the M8 and M9 obstructions left out.
sed -e 's/in_l0_/in_lane_one_/g' -e 's/in_l1_/in_l0_/g' -e 's/in_lane_one_/in_l1_/g' "$abstract" > "$work/lanes_swapped.lef"
expect_failure lanes_swapped "^FAIL ingress lane 0: north" \
    tests/handoff_check_abstract.sh "$work/lanes_swapped.lef"
awk '$1 == "OBS" {inside = 1} inside && $1 == "LAYER" {skip = ($2 == "M8")} !(inside && skip && $1 == "RECT") {print}' \
    "$abstract" > "$work/no_m8_obstruction.lef"
expect_failure no_m8_obstruction "^FAIL obstructions: not covered: M8$" \
    tests/handoff_check_abstract.sh "$work/no_m8_obstruction.lef"
awk '$1 == "OBS" {inside = 1} inside && $1 == "LAYER" {skip = ($2 == "M9")} !(inside && skip && $1 == "RECT") {print}' \
    "$abstract" > "$work/no_m9_obstruction.lef"
expect_failure no_m9_obstruction "^FAIL over the PHY: M9 open$" \
    tests/handoff_check_abstract.sh "$work/no_m9_obstruction.lef"

# TIMING MODEL
# The ingress checks of the top's SS model made against hclk in place of phy_refclk.
sed 's/related_pin : "phy_refclk";/related_pin : "hclk";/' "$folder/dpd_top/dpd_top_ss.lib" > "$work/ingress_unclocked.lib"
expect_failure ingress_unclocked "^FAIL ingress: 389 ports, 389 without setup and hold" \
    tests/handoff_check_model.sh "$work/ingress_unclocked.lib"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 9 ]
