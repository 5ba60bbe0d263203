#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# workload_vcd.sh   Port dump of the workload run with poppy
# -----------------------------------------------------------------------------
#
# Usage: tools/workload_vcd.sh VCD FILE...
# FILE... holds the RTL, the models, the bench and tools/workload_ports.sv.
# SIM, SEED and PERIOD_NS may be set in the environment.

set -euo pipefail

vcd=${1:?usage: workload_vcd.sh VCD FILE...}
shift
sim=${SIM:-poppy sim}
seed=${SEED:-1}
period=${PERIOD_NS:-8.695}
log=${vcd%.vcd}.log

fail() {
    echo "workload-vcd: FAIL: $*" >&2
    exit 1
}

for file in "$@"; do
    [ -f "$file" ] || fail "missing $file"
done

# The bench finds its cases beside its own file, so the run starts in the
# project's folder as the sign-off bench does.
rm -f "$vcd"
status=0
$sim -DFUNCTIONAL "$@" --top cir_tracker_tb --top workload_ports --seed "$seed" \
    --timescale 1ns/1ps --threads 4 --build-threads 4 \
    +test=workload +period_ns="$period" +ports_vcd="$vcd" > "$log" 2>&1 || status=$?
grep -E '^(FIGURE|run )' "$log" || true

# Verdict
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
[ "$verdict" = "BENCH PASS" ] || fail "${verdict:-no verdict} (simulator exit $status, log $log)"
grep -q '^BENCH FAIL' "$log" && fail "a failure came before the verdict (log $log)"
[ "$status" -eq 0 ] || fail "simulator exit $status (log $log)"
[ -s "$vcd" ] || fail "no dump in $vcd"
grep -q -m1 '^\$scope module dut \$end' "$vcd" || fail "$vcd holds no scope dut"

echo "workload-vcd: $vcd, $(grep -c '^\$var ' "$vcd") ports, $(du -h "$vcd" | cut -f1)"
