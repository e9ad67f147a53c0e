#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

run_step() {
    local name=$1
    local seconds=$2
    shift 2
    echo "=== $name: $*"
    local start=$SECONDS
    if timeout "$seconds" "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# FUNCTION
function_checks=lock,design,bench
run_step slice_function 600 signoff run signoff/xbar_slice.toml --only "$function_checks" -j 4 --out build/ci/slice_function
run_step top_function 600 signoff run signoff/xbar.toml --only "$function_checks" -j 4 --out build/ci/top_function

# SLICE THROUGH GLOBAL PLACEMENT
run_step slice_placement 900 make THREADS=4 gpl-slice
run_step slice_early 600 signoff run signoff/xbar_slice.toml --early build/xbar_slice/3_1_gpl.odb -j 4 --out build/ci/slice_early

# TOP NETLIST
run_step top_synthesis 900 make THREADS=4 synth-top
run_step top_early 900 signoff run signoff/xbar.toml --early build/xbar/1_synth.v -j 4 --out build/ci/top_early

# FLOORPLAN AND SCAN TARGETS
run_step slice_targets 900 make THREADS=4 check-floorplan-slice

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
