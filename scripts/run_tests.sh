#!/usr/bin/env bash
# Test command for CI
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
cores=${SIGNOFF_CORES:-8}

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

# Model and generated cases
step model make model
step cases make cases

# Lock, bench, coverage and mutants on the RTL, at the 1.0 GHz grade
step signoff-function signoff run signoff/mct.toml -j "$cores" --only lock,design,bench,coverage,mutants --out build/signoff/function

# Lock and design entry of the 1.1 GHz grade: the copies of the locked files, its locked limits and design.json
step signoff-lock-1100 signoff run signoff/mct_1100.toml --only lock,design --out build/signoff/lock-1100

# Patched model, cases and testbench of the wraps ECO on the patched RTL
step wraps-model make wraps-model
step wraps-cases make wraps-cases
step wraps-bench make wraps-bench

# The project's own comparison scripts on good and bad inputs
step own-scripts bash tests/faults/own_scripts.sh

# Four-state reset simulation
step fourstate scripts/fourstate.sh

# Flow through global placement and scan stitching, then the floorplan and scan targets
step flow make ci-flow

# Constraints and taps on the placed database, at the 1.0 GHz grade, then at the 1.1 GHz grade on the same
# database without placing it again
step signoff-early make early-ci
step signoff-early-1100 signoff run signoff/mct_1100.toml -j "$cores" --early build/flow/scan_stitch.odb --out build/signoff/early-ci-1100

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
