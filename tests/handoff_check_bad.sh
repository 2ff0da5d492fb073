#!/bin/bash
set -u
folder=$1
older=$2
remade=$3
work=$4

model=dpd_lane/dpd_lane_ss.lib
abstract=$folder/dpd_top/dpd_top.lef
hash_of() {
    sha256sum < "$1" | cut -d ' ' -f 1
}

for path in "$folder/MANIFEST.txt" "$older/MANIFEST.txt" "$remade/$model" "$abstract" "$folder/dpd_top/dpd_top_ss.lib"; do
    if [ ! -f "$path" ]; then
        echo "FAIL: $path is missing"
        exit 1
    fi
done
if [ "$(hash_of "$folder/$model")" = "$(hash_of "$older/$model")" ]; then
    echo "FAIL: $older holds the same $model as $folder, so it is no older hand-off"
    exit 1
fi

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

# OLDER MODEL
# The lane's SS model of the older hand-off, put in the current folder with its hash written into the
# manifest, so that only the model made again can show it.
copy=$work/older_model
cp -r "$folder" "$copy"
cp "$older/$model" "$copy/$model"
awk -v name="$model" -v hash="$(hash_of "$older/$model")" \
    '$1 == "file" && $3 == name {$2 = hash} {print}' "$folder/MANIFEST.txt" |
    rebase "$folder" "$copy" > "$copy/MANIFEST.txt"
expect_failure older_model "^FAIL remade $model: differs" \
    tests/handoff_check.sh "$copy" "$remade" "$model"

# EDITED VIEW
# A line added to the functional constraints after the manifest was written.
copy=$work/edited_view
cp -r "$folder" "$copy"
rebase "$folder" "$copy" < "$folder/MANIFEST.txt" > "$copy/MANIFEST.txt"
echo "set_false_path -from [get_ports hsel]" >> "$copy/dpd_top/dpd_top_func.sdc"
expect_failure edited_view "^FAIL file dpd_top/dpd_top_func.sdc: hash differs" \
    tests/handoff_check.sh "$copy" "$remade" "$model"

# OLDER DATABASES
# The older hand-off, with its manifest naming the current databases but keeping the older hashes.
copy=$work/older_databases
cp -r "$older" "$copy"
awk 'NR == FNR {if ($1 ~ /^(database|log|output)$/) path[$1 " " $2 " " ++seen[$1 " " $2]] = $4; next}
    $1 ~ /^(database|log|output)$/ {$4 = path[$1 " " $2 " " ++count[$1 " " $2]]} {print}' \
    "$folder/MANIFEST.txt" "$older/MANIFEST.txt" | rebase "$folder" "$copy" > "$copy/MANIFEST.txt"
expect_failure older_databases "^FAIL database dpd_lane: .* has changed since the hand-off" \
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
[ $failed -eq 0 ] && [ $passed -eq 8 ]
