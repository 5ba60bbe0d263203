#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_shift.sh   Scan shift simulation of a netlist with poppy
# -----------------------------------------------------------------------------
#
# Usage: tools/scan_shift.sh NETLIST FOLDER
# SCAN_LENGTHS may name a file of chain lines from flow/check_scan.tcl, which
# then replaces the lengths counted on NETLIST. SIM, OPENROAD and SEED may be
# set in the environment.

set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
work=${2:-$project/build/scan_shift}
seed=${SEED:-1}
SIM=${SIM:-poppy sim}
OPENROAD=${OPENROAD:-openroad -no_init -no_splash -threads 4 -exit}
chains=8

fail() {
    echo "scan_shift: FAIL: $*" >&2
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

[ -n "$netlist" ] || fail "no netlist given"
[ -s "$netlist" ] || fail "no netlist $netlist"
netlist=$(realpath "$netlist")
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v ${SIM%% *} > /dev/null || fail "${SIM%% *} is not on PATH"

cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -d "$cell_models" ] || fail "no cell models in $cell_models"
[ -d "$sram_models" ] || fail "no SRAM models in $sram_models"

mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
rm -f "$work/lengths.txt" "$work/scan_shift.log"

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------

# The lengths are counted on the netlist itself, and only from a trace in
# which every chain reaches its scan output and covers every flip-flop.
if [ -n "${SCAN_LENGTHS:-}" ]; then
    [ -s "$SCAN_LENGTHS" ] || fail "no chain lengths in $SCAN_LENGTHS"
    grep -E '^chain [0-9]+ ' "$SCAN_LENGTHS" > "$work/lengths.txt"
    echo "scan_shift: lengths from $SCAN_LENGTHS"
else
    trace=$work/check_scan.log
    (cd "$project" && CHECK_NETLIST=$netlist $OPENROAD flow/check_scan.tcl) > "$trace" 2>&1
    status=$?
    [ "$status" -le 1 ] || fail "the chains of $netlist could not be traced (exit $status, see $trace)"
    for check in chain_links chain_cover; do
        grep -q "^PASS $check " "$trace" || fail "$(grep -m1 "^FAIL $check " "$trace")"
    done
    grep -E '^chain [0-9]+ ' "$trace" > "$work/lengths.txt"
fi

plusargs=()
for ((chain = 0; chain < chains; chain++)); do
    length=$(awk -v chain="$chain" '$2 == chain { print $NF }' "$work/lengths.txt")
    [[ "$length" =~ ^[0-9]+$ ]] || fail "no length for chain $chain"
    plusargs+=("+length$chain=$length")
done
echo "scan_shift: ${plusargs[*]}"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

file_list=$work/files.f
{
    echo "$cell_models/sg13g2_udp.v"
    echo "$cell_models/sg13g2_stdcell.v"
    echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' \
        "$project/design.json" | sed "s|.*|$sram_models/&.v|"
    echo "$netlist"
    echo "$project/tb/scan_shift_tb.sv"
} > "$file_list" || fail "cannot build the file list"
while read -r file; do
    [ -f "$file" ] || fail "missing $file"
done < "$file_list"

# Timing is off, so the cells switch in zero time and the bench samples at the
# falling edge, away from both clocks.
log=$work/scan_shift.log
echo "scan_shift: $netlist, seed $seed, log $log"
status=0
(cd "$work" && $SIM -f "$file_list" --top scan_shift_tb --seed "$seed" -nospecify \
    --timescale 1ns/1ps --threads 4 --build-threads 4 "${plusargs[@]}") > "$log" 2>&1 || status=$?
grep -E '^(chain|shift|ERROR)' "$log" | head -n 40

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
[ -n "$summary" ] || fail "no closing line from the bench (simulator exit $status)"
read -r passed _ failed _ <<< "$summary"
[ "$failed" -eq 0 ] || fail "$summary"
[ "$status" -eq 0 ] || fail "simulator exit $status ($summary)"
[ "$passed" -eq "$chains" ] || fail "$summary, $chains chains expected"

echo "scan_shift: PASS ($summary)"
