#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_floorplan_fails.sh   Floorplan check on layouts with planted faults
# ------------------------------------------------------------------------------

set -u

good=$1
folder=$2
OPENROAD=${OPENROAD:-openroad -no_init -no_splash -threads 4 -exit}
mkdir -p "$folder"
rm -f "$folder/missing.def" "$folder/tap_pin_edge.def"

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

# est_valid moved from the east edge to the west edge. Pins copied from a
# released view are FIXED.
awk '/^ +- est_valid / { found = 1 }
     found && /\+ (PLACED|FIXED)/ { sub(/\( [0-9]+ /, "( 360 "); found = 0 }
     { print }' "$good" > "$folder/moved_pin.def"

for fault in turned_macro moved_pin; do
    if cmp -s "$good" "$folder/$fault.def"; then
        echo "UNEXPECTED   $fault: the fault could not be planted"
        failed=$((failed + 1))
    fi
done

# A standard cell moved to 15 um off the tap store's pin edge, between the
# side halo and the pin edge's. The SRAM's pins lie on its south edge, so the
# orientation gives the edge: north in the released south row (MX), west at
# the compact outline's corner (R270). The check must name that cell.
cat > "$folder/plant.tcl" << 'END'
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tap    [$block findInst u_tap.u_macro]
set orient [$tap getOrient]
set edge   [dict get {R0 south MY south MX north R180 north R90 east MYR90 east R270 west MXR90 west} $orient]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^sg13g2_(fill|decap)} [$master getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        break
    }
}

set box     [$tap getBBox]
set width   [[$inst getMaster] getWidth]
set height  [[$inst getMaster] getHeight]
set gap     [expr {15 * $dbu}]
set across  [expr {([$box xMin] + [$box xMax]) / 2}]
set along   [expr {([$box yMin] + [$box yMax]) / 2}]
switch $edge {
    west  { $inst setLocation [expr {[$box xMin] - $gap - $width}] $along }
    east  { $inst setLocation [expr {[$box xMax] + $gap}] $along }
    south { $inst setLocation $across [expr {[$box yMin] - $gap - $height}] }
    north { $inst setLocation $across [expr {[$box yMax] + $gap}] }
}
write_def $::env(DEF_OUT)
puts "plant: [$inst getName] 15 um $edge of u_tap ($orient)"
END
DEF_IN=$good DEF_OUT=$folder/tap_pin_edge.def $OPENROAD "$folder/plant.tcl" > "$folder/plant.log" 2>&1
planted=$(sed -n 's/^plant: \([^ ]*\) 15 um .*/\1/p' "$folder/plant.log")
pattern=$(printf '%s' "${planted:-planted cell}" | sed 's/[][\.*^$]/\\&/g')
if [ -n "$planted" ] && [ -s "$folder/tap_pin_edge.def" ]; then
    echo "planted      tap_pin_edge: $(grep -m1 '^plant: ' "$folder/plant.log" | cut -c8-)"
else
    echo "UNEXPECTED   tap_pin_edge: the fault could not be planted"
    tail -n 5 "$folder/plant.log"
    failed=$((failed + 1))
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The clean layout must pass the two checks that the faults aim at, whatever
# the others say.
expect clean_macros   "$good"                     any '^PASS macro_orientation'
expect clean_pins     "$good"                     any '^PASS pin_edges'
expect turned_macro   "$folder/turned_macro.def"  1   '^FAIL macro_orientation'
expect moved_pin      "$folder/moved_pin.def"     1   '^FAIL pin_edges'
expect tap_pin_edge   "$folder/tap_pin_edge.def"  1   "^FAIL macro_keepout .*$pattern at u_tap"
expect missing_layout "$folder/missing.def"       2   '^ERROR inputs'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
