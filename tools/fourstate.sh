#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# fourstate.sh   Four-state reset and review runs with poppy
# -----------------------------------------------------------------------------
#
# Usage: tools/fourstate.sh [PROJECT_DIR]
# SEED and FOURSTATE_DIR may be set in the environment.

set -euo pipefail

project=$(cd "${1:-$(dirname "$0")/..}" && pwd)
seed=${SEED:-1}
work=${FOURSTATE_DIR:-$project/build/fourstate}

fail() {
    echo "fourstate: FAIL: $*" >&2
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v poppy > /dev/null || fail "poppy is not on PATH"
command -v python3 > /dev/null || fail "python3 is not on PATH"

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -d "$sram_models" ] || fail "no SRAM models in $sram_models"

mkdir -p "$work"
design_list=$work/design.f
file_list=$work/files.f
review_list=$work/review.f

# RTL in design order, then the kit's functional SRAM models and the cell
# models of tb/cells. Each simulation adds its bench.
python3 - "$project" "$sram_models" > "$design_list" << 'EOF' || fail "cannot build the file list"
import json
import pathlib
import sys

project = pathlib.Path(sys.argv[1])
sram = pathlib.Path(sys.argv[2])
design = json.loads((project / "design.json").read_text())

files = [project / name for name in design["files"]]
files += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
files += [sram / (macro + ".v") for macro in design["macros"]]
files += sorted((project / "tb" / "cells").glob("*.v"))
benches = [project / "tb" / "fourstate_tb.sv", project / "tb" / "cir_tracker_tb.sv"]

missing = [str(path) for path in files + benches if not path.is_file()]
if missing:
    sys.exit("missing: " + " ".join(missing))
print("-DFUNCTIONAL")
for path in files:
    print(path)
EOF
{ cat "$design_list"; echo "$project/tb/fourstate_tb.sv"; } > "$file_list"
{ cat "$design_list"; echo "$project/tb/cir_tracker_tb.sv"; } > "$review_list"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

log=$work/fourstate.log
echo "fourstate: seed $seed, log $log"

status=0
poppy sim -f "$file_list" --top fourstate_tb --seed "$seed" \
    --timescale 1ns/1ps --threads 4 --build-threads 4 > "$log" 2>&1 || status=$?
cat "$log"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# Both the exit code and the closing line must agree, so a run that ends
# early or never reaches the check counts as a failure.
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
[ -n "$summary" ] || fail "no closing line from the bench (simulator exit $status)"
[ "$status" -eq 0 ] || fail "simulator exit $status ($summary)"
read -r passed _ failed _ <<< "$summary"
[ "$failed" -eq 0 ] || fail "$summary"
[ "$passed" -gt 0 ] || fail "no cycle was checked"

echo "fourstate: reset check passed ($summary)"

# -----------------------------------------------------------------------------
# Review run of the top-level bench
# -----------------------------------------------------------------------------

# Unwritten SRAM words read as X in four states. The review run aborts two
# cleared segments and then checks the next estimate, so a tap word that an
# abort leaves unwritten shows up as unknown est_data bits.
review_log=$work/review.log
echo "fourstate: review run, log $review_log"

status=0
(cd "$project" && poppy sim -f "$review_list" --top cir_tracker_tb --seed "$seed" \
    --timescale 1ns/1ps --threads 4 --build-threads 4 +test=review +period_ns=8.695) \
    > "$review_log" 2>&1 || status=$?
grep -E '^(BENCH|run )' "$review_log" | tail -n 12

verdict=$(grep -E '^BENCH (PASS|FAIL)' "$review_log" | tail -n 1 || true)
[ "$verdict" = "BENCH PASS" ] || fail "review run: ${verdict:-no verdict} (simulator exit $status)"
grep -q '^BENCH FAIL' "$review_log" && fail "review run reported a failure before its verdict"
[ "$status" -eq 0 ] || fail "review run: simulator exit $status"

echo "fourstate: PASS ($summary, review run BENCH PASS)"
