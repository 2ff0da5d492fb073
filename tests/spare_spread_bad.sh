#!/bin/bash
# Usage: tests/spare_spread_bad.sh OUTPUT_DIR PLAN LEVEL DEF [LEVEL DEF ...]
set -u
cd "$(dirname "$0")/.."

output=$1
plan=$2
shift 2
python=${PYTHON_EXE:-python3}
failed=0

# Spares of a DEF as name, master, x and y.
spares_of() {
    awk '/^COMPONENTS /{inside = 1; next} /^END COMPONENTS/{inside = 0}
        inside && $2 ~ /^spare_/ {
            for (i = 4; i <= NF; i++) if ($i ~ /^(PLACED|FIXED|COVER)$/) print $2, $3, $(i + 2), $(i + 3)
        }' "$1"
}

# The spare of a kind nearest to a point.
nearest_spare() {
    awk -v kind="$2" -v x="$3" -v y="$4" '
        $1 ~ "^spare_[0-9]+_" kind "_[0-9]+$" {
            distance = ($3 > x ? $3 - x : x - $3) + ($4 > y ? $4 - y : y - $4)
            if (best == "" || distance < best) { best = distance; name = $1 }
        }
        END { print name }' "$1"
}

# Spares of a kind within a Manhattan radius (DEF units) of a named spare, from a list of name, kind, x, y.
spares_round() {
    awk -v kind="$2" -v spot="$3" -v radius="$4" '
        $1 == spot { x = $3; y = $4 }
        { name[NR] = $1; xs[NR] = $3; ys[NR] = $4 }
        END {
            for (i = 1; i <= NR; i++) {
                distance = (xs[i] > x ? xs[i] - x : x - xs[i]) + (ys[i] > y ? ys[i] - y : y - ys[i])
                if (name[i] ~ ("_" kind "_[0-9]+$") && distance <= radius) print name[i]
            }
        }' "$1"
}

# Copy of a DEF without the components named in a file, and without their pins on the nets.
remove_components() {
    awk -v list="$2" '
        BEGIN { while ((getline name < list) > 0) { gone[name] = 1; count++ } }
        /^COMPONENTS / { $2 = $2 - count }
        /^END COMPONENTS/ { inside = 0 }
        inside && ($2 in gone) { next }
        /^COMPONENTS / { inside = 1 }
        /^NETS / { nets = 1 }
        nets && /spare_/ {
            line = ""
            for (i = 1; i <= NF; i++) {
                if ($i == "(" && ($(i + 1) in gone) && $(i + 3) == ")") { i += 3; continue }
                line = line " " $i
            }
            $0 = "   " line
        }
        { print }' "$1"
}

while [ $# -ge 2 ]; do
    level=$1
    def=$2
    shift 2
    work=$output/$level
    rm -rf "$work"
    mkdir -p "$work"
    units=$(awk '$1 == "UNITS" {print $4}' "$def")
    distance=$(awk -v level="$level" '$1 == "spread" && $2 == level {print $4}' "$plan")
    if [ -z "$units" ] || [ -z "$distance" ]; then
        echo "FAIL $level: no units in $def or no spread line in $plan"
        failed=1
        continue
    fi
    spares_of "$def" > "$work/spares.txt"

    # REMOVED
    # Every nand2 spare within the spread distance plus 3 um of the one nearest the die's centre is removed.
    read -r centre_x centre_y < <(awk '$1 == "DIEAREA" {print ($3 + $7) / 2, ($4 + $8) / 2}' "$def")
    spot=$(nearest_spare "$work/spares.txt" nand2 "$centre_x" "$centre_y")
    spares_round "$work/spares.txt" nand2 "$spot" "$(awk -v d="$distance" -v u="$units" 'BEGIN {print (d + 3) * u}')" > "$work/removed.txt"
    remove_components "$def" "$work/removed.txt" > "$work/removed.def"

    # USED
    # Every xor2 spare within the spread distance plus 3 um of the one nearest the lower left corner of the
    # rows drives the first net between design cells, so none of them is free.
    read -r corner_x corner_y < <(awk '$1 == "ROW" && (best == "" || $4 + $5 < best) {best = $4 + $5; x = $4; y = $5}
        END {print x, y}' "$def")
    spot=$(nearest_spare "$work/spares.txt" xor2 "$corner_x" "$corner_y")
    spares_round "$work/spares.txt" xor2 "$spot" "$(awk -v d="$distance" -v u="$units" 'BEGIN {print (d + 3) * u}')" > "$work/used.txt"
    awk -v list="$work/used.txt" '
        BEGIN { while ((getline name < list) > 0) pins = pins " ( " name " Y )" }
        /^NETS / { nets = 1 }
        nets && !done && $1 == "-" && $3 == "(" && !/spare_/ && !/ PIN / { $2 = $2 pins; done = 1 }
        { print }' "$def" > "$work/used.def"

    # PLAN
    awk -v level="$level" '$1 == "spread" && $2 == level {$4 = 5} {print}' "$plan" > "$work/plan.txt"

    # MASTER AND NONE
    swapped=$(nearest_spare "$work/spares.txt" nand2 0 0)
    awk -v swapped="$swapped" '$1 == "-" && $2 == swapped {$3 = "NOR2x1_ASAP7_75t_R"} {print}' "$def" > "$work/master.def"
    cut -d ' ' -f 1 "$work/spares.txt" > "$work/all.txt"
    remove_components "$def" "$work/all.txt" > "$work/none.def"

    # CASES
    # Each case names its inputs, the exit it must end with and the line it must print. The unchanged DEF
    # must print no such line, so that each case fails for its own reason.
    $python tests/spare_spread.py "$level" "$def" --plan "$plan" > "$work/unchanged.log" 2>&1
    echo "$level unchanged: exit $?, $(tail -1 "$work/unchanged.log")"
    cases=(
        "removed|$work/removed.def|$plan|1|^FAIL spread nand2: worst"
        "used|$work/used.def|$plan|1|^FAIL spread xor2: worst"
        "plan|$def|$work/plan.txt|1|^FAIL spread [a-z0-9_]+: worst .* limit 5 um"
        "master|$work/master.def|$plan|2|^ERROR $swapped is a NOR2x1_ASAP7_75t_R, but kind nand2"
        "none|$work/none.def|$plan|2|^ERROR no spare cells"
    )
    for case in "${cases[@]}"; do
        IFS='|' read -r name case_def case_plan expected pattern <<< "$case"
        log=$work/$name.log
        $python tests/spare_spread.py "$level" "$case_def" --plan "$case_plan" > "$log" 2>&1
        status=$?
        line=$(grep -m 1 -E "$pattern" "$log")
        if [ $status -ne "$expected" ]; then
            verdict="exit $status, not $expected"
        elif [ -z "$line" ]; then
            verdict="no line matching '$pattern'"
        elif grep -qE "$pattern" "$work/unchanged.log"; then
            verdict="the unchanged DEF fails alike"
        else
            verdict=
        fi
        if [ -z "$verdict" ]; then
            echo "PASS $level $name: $line"
        else
            echo "FAIL $level $name: $verdict (see $log)"
            failed=1
        fi
    done
done
exit $failed
