#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# flow_gates_fails.sh   Flow through placement on inputs with planted faults
# ------------------------------------------------------------------------------

set -u

build=$1
folder=$2
PNR=${PNR:?the layout command is passed in by make}
grade=${SPEED_GRADE:?the grade is passed in by make}
revision=${REVISION-}
mkdir -p "$folder"

passed=0
failed=0

# expect NAME LINE MAKE-ARGUMENTS: the make call must fail and print LINE. Each
# call builds the grade and revision of the layout under test, in a folder of
# its own that GRADE_BUILD names in place of the one that they select.
expect() {
    local name=$1 line=$2
    shift 2
    make -s GRADE="$grade" REVISION="$revision" GRADE_BUILD="$folder/$name" "$@" place \
        > "$folder/$name.log" 2>&1
    local got=$?
    if [ "$got" -ne 0 ] && grep -q "$line" "$folder/$name.log"; then
        echo "as expected  $name: $(grep -m1 "$line" "$folder/$name.log")"
        passed=$((passed + 1))
    else
        echo "UNEXPECTED   $name: make exit $got, no line '$line'"
        failed=$((failed + 1))
    fi
}

# Copies the clean stages up to the power grid, so that only placement runs
from_grid() {
    local target=$1
    rm -rf "$target"
    mkdir -p "$target"
    cp -rp "$build/synth" "$build/floorplan" "$build/scan" "$build/pdn" "$target/"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A false path to a port that does not exist
sdc=$folder/names_nothing.sdc
cp constraints/func.sdc "$sdc"
echo 'set_false_path -to [get_ports no_such_port]' >> "$sdc"
expect names_nothing 'reads with warnings' FUNC_SDC="$sdc"

# A constraint the reader stops on, which ends the stage
sdc=$folder/stops.sdc
cp constraints/func.sdc "$sdc"
echo 'set_input_delay -no_such_option 1.0 [get_ports est_ready]' >> "$sdc"
expect stops 'Error: stops.sdc' FUNC_SDC="$sdc"

# The estimate outputs without their output delays
sdc=$folder/unconstrained.sdc
grep -v 'set_output_delay.*est_valid' constraints/func.sdc > "$sdc"
if cmp -s constraints/func.sdc "$sdc"; then
    echo "UNEXPECTED   unconstrained: the fault could not be planted"
    failed=$((failed + 1))
fi
expect unconstrained 'endpoints are unconstrained' FUNC_SDC="$sdc"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

for fault in overlap supply; do
    from_grid "$folder/$fault"
    FAULT=$fault DB_IN=$build/pdn/cir_tracker.odb DB_OUT=$folder/$fault/pdn/cir_tracker.odb \
        $PNR flow/plant_fault.tcl > "$folder/$fault.plant.log" 2>&1 \
        || { echo "UNEXPECTED   $fault: the fault could not be planted"; failed=$((failed + 1)); }
done
expect overlap 'overlaps'
expect supply  'supply pins are not connected'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
