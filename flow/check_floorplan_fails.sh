#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_floorplan_fails.sh   Floorplan check on layouts with planted faults
# ------------------------------------------------------------------------------

set -u

good=$1
folder=$2
OPENROAD=${OPENROAD:-openroad -no_init -no_splash -threads 4 -exit}
mkdir -p "$folder"
rm -f "$folder/missing.def"

passed=0
failed=0

expect() {
    local name=$1 layout=$2 status=$3 line=$4
    CHECK_DEF=$layout $OPENROAD flow/check_floorplan.tcl > "$folder/$name.log" 2>&1
    local got=$?
    if { [ "$status" = any ] || [ "$got" -eq "$status" ]; } && grep -q "$line" "$folder/$name.log"; then
        echo "as expected  $name: $(grep -m1 "$line" "$folder/$name.log")"
        passed=$((passed + 1))
    else
        echo "UNEXPECTED   $name: exit $got, no line '$line'"
        failed=$((failed + 1))
    fi
}

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# S1 turned to R0, so that its pins face the south edge.
sed -E '/^ +- u_smp1[./]u_macro RM_/ s/ FS ;$/ N ;/' "$good" > "$folder/turned_macro.def"

# est_valid moved from the east edge to the west edge.
awk '/^ +- est_valid / { found = 1 }
     found && /\+ PLACED/ { sub(/\( [0-9]+ /, "( 360 "); found = 0 }
     { print }' "$good" > "$folder/moved_pin.def"

for fault in turned_macro moved_pin; do
    if cmp -s "$good" "$folder/$fault.def"; then
        echo "UNEXPECTED   $fault: the fault could not be planted"
        failed=$((failed + 1))
    fi
done

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The clean layout must pass the two checks that the faults aim at, whatever
# the others say.
expect clean_macros   "$good"                     any '^PASS macro_orientation'
expect clean_pins     "$good"                     any '^PASS pin_edges'
expect turned_macro   "$folder/turned_macro.def"  1   '^FAIL macro_orientation'
expect moved_pin      "$folder/moved_pin.def"     1   '^FAIL pin_edges'
expect missing_layout "$folder/missing.def"       2   '^ERROR inputs'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
