#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_shift_fails.sh   Scan shift simulation of broken netlist copies
# -----------------------------------------------------------------------------
#
# Usage: tools/scan_shift_fails.sh NETLIST FOLDER

set -u

project=$(cd "$(dirname "$0")/.." && pwd)
good=$1
folder=$2
mkdir -p "$folder"
rm -rf "$folder"/clean* "$folder"/cut* "$folder"/swapped* "$folder"/missing*

passed=0
failed=0

# -----------------------------------------------------------------------------
# Clean netlist
# -----------------------------------------------------------------------------

# The broken copies are held to the lengths counted on the clean netlist.
if "$project/tools/scan_shift.sh" "$good" "$folder/clean" > "$folder/clean.log" 2>&1; then
    echo "as expected  clean: $(tail -n 1 "$folder/clean.log")"
    passed=$((passed + 1))
else
    echo "UNEXPECTED   clean: $(tail -n 1 "$folder/clean.log")"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi
lengths=$folder/clean/lengths.txt

# -----------------------------------------------------------------------------
# Broken copies
# -----------------------------------------------------------------------------

# The scan data pins of the netlist are counted, and the one in the middle is
# cut, or swapped with the next one.
links=$(grep -cE '^ *\.SCD\(' "$good")
middle=$((links / 2))

instance_of() {
    awk -v target="$1" '/^ *sg13g2_/ { name = $2 } /^ *\.SCD\(/ && ++count == target { print name; exit }' "$good"
}

awk -v target="$middle" '
    /^ *\.SCD\(/ && ++count == target { sub(/\.SCD\([^)]*\)/, ".SCD()") }
    { print }' "$good" > "$folder/cut.v"

awk -v target="$middle" '
    /^ *\.SCD\(/ { count++ }
    { lines[NR] = $0; if (count == target && !first) first = NR; if (count == target + 1 && !second) second = NR }
    END {
        match(lines[first], /\.SCD\([^)]*\)/);  one = substr(lines[first], RSTART, RLENGTH)
        match(lines[second], /\.SCD\([^)]*\)/); two = substr(lines[second], RSTART, RLENGTH)
        sub(/\.SCD\([^)]*\)/, "@", lines[first]);  sub(/@/, two, lines[first])
        sub(/\.SCD\([^)]*\)/, "@", lines[second]); sub(/@/, one, lines[second])
        for (line = 1; line <= NR; line++) print lines[line]
    }' "$good" > "$folder/swapped.v"

for copy in cut swapped; do
    differences=$(diff "$good" "$folder/$copy.v" | grep -c '^>')
    if [ "$links" -lt 2 ] || [ "$differences" -ne "$([ $copy = cut ] && echo 1 || echo 2)" ]; then
        echo "UNEXPECTED   $copy: the fault could not be planted ($differences lines changed)"
        failed=$((failed + 1))
        continue
    fi
    if [ $copy = cut ]; then
        echo "planted      cut: scan data of $(instance_of $middle) left open"
    else
        echo "planted      swapped: scan data of $(instance_of $middle) and $(instance_of $((middle + 1))) exchanged"
    fi

    # Only a run that simulated and counted a failing chain is a rejection.
    SCAN_LENGTHS=$lengths "$project/tools/scan_shift.sh" "$folder/$copy.v" "$folder/$copy" \
        > "$folder/$copy.log" 2>&1
    status=$?
    verdict=$(grep -E 'FAIL: [0-9]+ passed, [1-9][0-9]* failed' "$folder/$copy.log")
    if [ "$status" -ne 0 ] && [ -n "$verdict" ]; then
        echo "as expected  $copy: $verdict"
        grep -E '^chain [0-9]+: .* [1-9][0-9]* wrong' "$folder/$copy.log" | sed 's/^/             /'
        passed=$((passed + 1))
    else
        echo "UNEXPECTED   $copy: exit $status, $(tail -n 1 "$folder/$copy.log")"
        failed=$((failed + 1))
    fi
done

# -----------------------------------------------------------------------------
# Missing netlist
# -----------------------------------------------------------------------------

if "$project/tools/scan_shift.sh" "$folder/missing.v" "$folder/missing" > "$folder/missing.log" 2>&1; then
    echo "UNEXPECTED   missing: passed"
    failed=$((failed + 1))
else
    echo "as expected  missing: $(tail -n 1 "$folder/missing.log")"
    passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
