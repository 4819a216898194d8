#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names_failed=()

# Run one step and count it
step() {
    local name="$1"
    shift
    echo "ci: ---- $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        names_failed+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Accept SIGNOFF PARTIAL, OPEN or PASS from a partial sign-off run
verdict() {
    local log="$1"
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local last
    last=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
    echo "ci: verdict '$last' (exit $status)"
    [ "$status" -eq 0 ] && [[ "$last" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

mkdir -p build/ci

step "design lists" python3 scripts/design_files.py --check
step "model tests" python3 -m unittest discover -s model -p 'test_*.py'
# Run the bench, coverage and mutants on 8 threads beside the flow on 4
echo "ci: ---- lock, design, bench, coverage and mutants (in the background)"
function_start=$SECONDS
verdict build/ci/function.log signoff run signoff/plhd.toml --only lock,design,bench,coverage,mutants -j 8 > build/ci/function.out 2>&1 &
function_pid=$!

step "slice flow to global placement" make ci-flow NUM_CORES=4
step "slice early sign-off" verdict build/ci/early_slice.log signoff run signoff/plhd_slice.toml --early build/plhd_slice/placed.odb -j 4
step "top synthesis" make top-synth NUM_CORES=4 TOP_CORES=4
step "top early sign-off" verdict build/ci/early_top.log signoff run signoff/plhd.toml --early build/plhd/synth.v -j 4
step "floorplan and scan targets" make check-floorplan NUM_CORES=4 TOP_CORES=4

# Collect the bench, coverage and mutants
echo "ci: ---- lock, design, bench, coverage and mutants"
if wait "$function_pid"; then
    passed=$((passed + 1))
    echo "ci: lock, design, bench, coverage and mutants passed in $((SECONDS - function_start)) s"
else
    failed=$((failed + 1))
    names_failed+=("lock, design, bench, coverage and mutants")
    echo "ci: lock, design, bench, coverage and mutants FAILED in $((SECONDS - function_start)) s"
fi
cat build/ci/function.out

echo "ci: failed steps: ${names_failed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
