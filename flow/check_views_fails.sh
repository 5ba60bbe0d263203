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

# The setup arcs of smp_valid are raised by 0.2 ns in the slow model, more than
# twice the bound, so that the model reads that input's setup slack too low.
python3 - "$slow" "$folder/low_input.lib" << 'EOF' || exit 1
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("smp_valid")')
end = text.index("\n    pin(", start + 1)
shift = lambda match: "%.5f" % (float(match.group(0)) + 0.2)
def raise_values(match):
    return re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shift, match.group(0))
groups = text[start:end].split("      timing() {")
count = 0
for at, group in enumerate(groups):
    if "timing_type : setup_rising;" in group:
        groups[at], found = re.subn(r'values\("[^)]*\)', raise_values, group)
        count += found
if not count:
    sys.exit("plant: smp_valid has no setup table")
open(sys.argv[2], "w").write(text[:start] + "      timing() {".join(groups) + text[end:])
print(f"plant: {count} setup tables of smp_valid raised by 0.2 ns in the slow model")
EOF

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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
