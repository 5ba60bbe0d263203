#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_views_fails.sh   Views check on views with planted faults
# ------------------------------------------------------------------------------

set -u

lef=$1
slow=$2
fast=$3
folder=$4
signoff=$5
below=${6:-}
above=${7:-}
: "${VIEWS_CHECK:?VIEWS_CHECK must hold the command line of the check}"
eval "check=($VIEWS_CHECK)"
rm -rf "$folder"
mkdir -p "$folder/signoff_empty"

passed=0
failed=0

# ------------------------------------------------------------------------------
# Fault planting
# ------------------------------------------------------------------------------

# pt_in[5] moves one track north, so its pin no longer meets the bus.
python3 - "$lef" "$folder/moved_pin.lef" << 'EOF' || exit 1
import sys
lines = open(sys.argv[1]).read().split("\n")
start = lines.index("  PIN pt_in[5]")
at = next(i for i in range(start, len(lines)) if lines[i].split()[:1] == ["RECT"])
x1, y1, x2, y2 = (float(word) for word in lines[at].split()[1:5])
lines[at] = "        RECT  %g %g %g %g ;" % (x1, y1 + 0.42, x2, y2 + 0.42)
open(sys.argv[2], "w").write("\n".join(lines))
print("plant: pt_in[5] moved 0.42 um north in the LEF")
EOF

# The clock-to-output arcs of est_data[3] grow by a quarter at the slow corner.
python3 - "$slow" "$folder/scaled_arc.lib" << 'EOF' || exit 1
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("est_data[3]")')
end = text.index("\n    pin(", start + 1)
scale = lambda match: "%.5f" % (float(match.group(0)) * 1.25)
def grow(match):
    return re.sub(r"-?\d+\.\d+(?:e-?\d+)?", scale, match.group(0))
pin, count = re.subn(r"cell_(rise|fall)\([^)]*\) \{\s*values\([^)]*\);", grow, text[start:end])
if not count:
    sys.exit("plant: est_data[3] has no delay table")
open(sys.argv[2], "w").write(text[:start] + pin + text[end:])
print(f"plant: {count} delay tables of est_data[3] scaled by 1.25 in the slow model")
EOF

# shift_setup MODEL PIN NS COPY moves every setup table of one input by NS.
# Only the setup check reads them, so the model's setup slack of that input
# moves by exactly -NS and its hold slack stays.
shift_setup() {
    python3 - "$@" << 'EOF'
import re
import sys
model, name, delta, copy = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
text = open(model).read()
start = text.index(f'pin("{name}")')
end = text.index("\n    pin(", start + 1)
shift = lambda match: "%.5f" % (float(match.group(0)) + delta)
def shift_values(match):
    return re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shift, match.group(0))
groups = text[start:end].split("      timing() {")
count = 0
for at, group in enumerate(groups):
    if "timing_type : setup_rising;" in group:
        groups[at], found = re.subn(r'values\("[^)]*\)', shift_values, group)
        count += found
if not count:
    sys.exit(f"plant: {name} has no setup table")
open(copy, "w").write(text[:start] + "      timing() {".join(groups) + text[end:])
print(f"plant: {count} setup tables of {name} {'raised' if delta > 0 else 'lowered'} by {abs(delta):g} ns "
      "in the slow model")
EOF
}

# The setup arcs of smp_valid are raised by 0.2 ns in the slow model, more than
# twice the bound, so that the model reads that input's setup slack too low.
shift_setup "$slow" smp_valid 0.2 "$folder/low_input.lib" || exit 1

# The fast model is cut short, as by a full disk.
head -c $(( $(stat -c %s "$fast") / 2 )) "$fast" > "$folder/truncated.lib"
echo "plant: the fast model cut to half its size"

# One slack line of sign-off's slow corner loses its figure.
mkdir -p "$folder/signoff_garbled"
cp "$signoff/report.json" "$folder/signoff_garbled/" || exit 1
for corner in "$signoff"/timing/func/*/; do
    copy="$folder/signoff_garbled/timing/func/$(basename "$corner")"
    mkdir -p "$copy"
    cp "$corner/sta.tsv" "$corner/effective.sdc" "$copy/" || exit 1
done
sed -i '0,/^slack\tmax\toutput setup\t1\t[-0-9.]*\t/s//slack\tmax\toutput setup\t1\tn\/a\t/' \
    "$folder"/signoff_garbled/timing/func/slow_*/sta.tsv
grep -q $'^slack\tmax\toutput setup\t1\tn/a\t' "$folder"/signoff_garbled/timing/func/slow_*/sta.tsv || exit 1
echo "plant: one output slack of the slow corner garbled in a copy of the sign-off run"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

expect() {
    local name=$1 status=$2 line=$3
    shift 3
    "${check[@]}" "$@" --work "$folder/$name" > "$folder/$name.log" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && grep -q "$line" "$folder/$name.log"; then
        echo "as expected  $name: $(grep -m1 "$line" "$folder/$name.log")"
        passed=$((passed + 1))
    else
        echo "UNEXPECTED   $name: exit $got, no line '$line'"
        tail -n 5 "$folder/$name.log"
        failed=$((failed + 1))
    fi
}

expect clean       0 '^views check: all passed' --lef "$lef" --slow "$slow" --fast "$fast"
expect moved_pin   1 '^FAIL lef_pin_shapes .*pt_in\[5\]' \
    --lef "$folder/moved_pin.lef" --slow "$slow" --fast "$fast"
expect scaled_arc  1 '^FAIL timing_slow .*est_data\[3\]' \
    --lef "$lef" --slow "$folder/scaled_arc.lib" --fast "$fast"
expect low_input   1 '^FAIL timing_slow .*smp_valid setup' \
    --lef "$lef" --slow "$folder/low_input.lib" --fast "$fast"
expect truncated   2 '^ERROR inputs .*truncated.lib' \
    --lef "$lef" --slow "$slow" --fast "$folder/truncated.lib"
expect no_signoff  2 '^ERROR inputs .*report.json is missing' \
    --lef "$lef" --slow "$slow" --fast "$fast" --signoff "$folder/signoff_empty"
expect garbled_signoff 2 "^ERROR inputs .*slack 'n/a' is no number" \
    --lef "$lef" --slow "$slow" --fast "$fast" --signoff "$folder/signoff_garbled"
expect missing_lef 2 '^ERROR inputs LEF .* is missing' \
    --lef "$folder/missing.lef" --slow "$slow" --fast "$fast"

# ------------------------------------------------------------------------------
# Faults at the bound
# ------------------------------------------------------------------------------

# Given bounds of its own, the check must reject a setup slack of smp_valid
# that reads 5 ps beyond the lower bound and one of dec_valid that reads 5 ps
# beyond the upper bound, and pass both at 5 ps inside their bounds. Each
# shift starts from the input's difference in the clean run.
if [ -n "$below" ]; then
    if [ -z "$above" ]; then
        echo "UNEXPECTED   bound: a bound below sign-off's slack and none above"
        exit 1
    fi
    clean="$folder/clean/compare_slow.tsv"
    difference() {
        awk -F'\t' -v port="$1" '$1 == port && $2 == "max" && $4 == "figure" { print $9; found = 1 }
            END { exit !found }' "$clean"
    }
    if ! low=$(difference smp_valid) || ! high=$(difference dec_valid); then
        echo "UNEXPECTED   bound: no setup figure of smp_valid or dec_valid in $clean"
        exit 1
    fi
    echo "plant: clean setup differences $low ns at smp_valid and $high ns at dec_valid," \
        "bounds $below ns below and $above ns above"

    # shift_ns BOUND MARGIN DIFFERENCE SIGN gives the shift that puts a slack
    # MARGIN beyond BOUND, below sign-off's for SIGN 1 and above for -1.
    shift_ns() {
        awk -v bound="$1" -v margin="$2" -v start="$3" -v sign="$4" \
            'BEGIN { printf "%.4f", sign * (bound + margin) + start }'
    }
    shift_setup "$slow" smp_valid "$(shift_ns "$below" 0.005 "$low" 1)" "$folder/beyond_low.lib" || exit 1
    shift_setup "$slow" dec_valid "$(shift_ns "$above" 0.005 "$high" -1)" "$folder/beyond_high.lib" || exit 1
    shift_setup "$slow" smp_valid "$(shift_ns "$below" -0.005 "$low" 1)" "$folder/inside_low.lib" || exit 1
    shift_setup "$folder/inside_low.lib" dec_valid "$(shift_ns "$above" -0.005 "$high" -1)" \
        "$folder/inside.lib" || exit 1

    expect beyond_low  1 '^FAIL timing_slow .*smp_valid setup' \
        --lef "$lef" --slow "$folder/beyond_low.lib" --fast "$fast"
    expect beyond_high 1 '^FAIL timing_slow .*dec_valid setup' \
        --lef "$lef" --slow "$folder/beyond_high.lib" --fast "$fast"
    expect inside      0 '^views check: all passed' \
        --lef "$lef" --slow "$folder/inside.lib" --fast "$fast"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
