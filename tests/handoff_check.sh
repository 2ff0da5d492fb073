#!/bin/bash
set -u
folder=$1
remade=$2
shift 2

manifest=$folder/MANIFEST.txt
failed=0
passed=0

report() {
    if [ "$1" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    echo "$1 $2"
}

hash_of() {
    sha256sum < "$1" | cut -d ' ' -f 1
}

if [ ! -s "$manifest" ]; then
    echo "FAIL manifest: $manifest is missing or empty"
    echo "0 passed, 1 failed"
    exit 1
fi

# DATABASES
# Each routed database, stage log and stage output must still be the one the views were made from. Its
# path is taken from the manifest's folder, and an absolute path fails because it would not move with it.
databases=0
while read -r kind level hash path rest; do
    case $kind in
        database|log|output) ;;
        *) continue ;;
    esac
    [ "$kind" = database ] && databases=$((databases + 1))
    if [ "${path:0:1}" = / ]; then
        report FAIL "$kind $level: $path is absolute, not relative to $folder"
    elif [ ! -f "$folder/$path" ]; then
        report FAIL "$kind $level: $folder/$path is missing"
    elif [ "$(hash_of "$folder/$path")" != "$hash" ]; then
        report FAIL "$kind $level: $path has changed since the hand-off (manifest ${hash:0:12}, now $(hash_of "$folder/$path" | cut -c1-12))"
    else
        report PASS "$kind $level: $path as recorded"
    fi
done < "$manifest"
if [ $databases -ne 2 ]; then
    report FAIL "manifest: $databases databases recorded, not 2"
fi

# FOLDER
# Every file listed is in the folder with its hash, and the folder holds nothing else.
listed=$(awk '$1 == "file" {print $3}' "$manifest" | sort)
present=$(cd "$folder" && find . -mindepth 2 -type f | sed 's|^\./||' | sort)
if [ -z "$listed" ]; then
    report FAIL "folder: the manifest lists no file"
elif [ "$listed" != "$present" ]; then
    report FAIL "folder: files differ from the manifest: $(comm -3 <(echo "$listed") <(echo "$present") | tr -s ' \t\n' ' ')"
else
    report PASS "folder: $(echo "$listed" | wc -l) files as listed"
fi
while read -r kind hash name rest; do
    [ "$kind" = file ] || continue
    if [ -f "$folder/$name" ] && [ "$(hash_of "$folder/$name")" != "$hash" ]; then
        report FAIL "file $name: hash differs from the manifest"
    fi
done < "$manifest"

# VIEWS MADE AGAIN
# Views made again from the databases as they stand must equal those in the folder.
if [ $# -eq 0 ]; then
    report FAIL "remade: no view named"
fi
for name in "$@"; do
    recorded=$(awk -v name="$name" '$1 == "file" && $3 == name {print $2}' "$manifest")
    if [ ! -f "$remade/$name" ]; then
        report FAIL "remade $name: not made again"
    elif [ -z "$recorded" ]; then
        report FAIL "remade $name: not in the manifest"
    elif [ "$(hash_of "$remade/$name")" != "$recorded" ]; then
        report FAIL "remade $name: differs from the hand-off's, which was made from another database or script"
    else
        report PASS "remade $name: equal to the hand-off's"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
