#!/usr/bin/env bash
# Sign-off of both levels and the own checks
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
passed=0
failed=0
names_failed=()
mkdir -p build/signoff_logs

# Run one step and count it
step() {
    local name="$1"
    shift
    echo "signoff: ---- $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "signoff: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        names_failed+=("$name")
        echo "signoff: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Accept only SIGNOFF PASS from a whole run
verdict() {
    local log="$1"
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local last
    last=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
    echo "signoff: verdict '$last' (exit $status)"
    [ "$status" -eq 0 ] || return 1
    # The verdict line goes on after the verdict ("SIGNOFF PASS plhd_slice: 28 passed; ..."), so the word after
    # SIGNOFF is compared, and SIGNOFF PASSED or a PASS inside the rest of the line would not match.
    [[ "$last" =~ ^SIGNOFF\ PASS($|\ ) ]]
}

# Judge the slice first, since the top's levels check needs its pass
step "slice sign-off" verdict build/signoff_logs/plhd_slice.log signoff run signoff/plhd_slice.toml -j "$cores"
step "top sign-off" verdict build/signoff_logs/plhd.log signoff run signoff/plhd.toml -j "$cores"

# Own checks of the targets that the sign-off command does not measure
for level in plhd_slice plhd; do
    step "$level floorplan and scan targets" env LEVEL=$level BUILD=build \
        openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl
    step "$level cell and hold-buffer targets" env LEVEL=$level BUILD=build \
        openroad -no_init -no_splash -exit -threads 4 scripts/check_targets.tcl
done
step "flat timing" bash scripts/flat_timing.sh
step "scan shift simulation" bash scripts/gate_sim.sh scan
step "BIST through the TAP on the final netlists" bash scripts/gate_sim.sh bist
step "four-state simulation" bash scripts/xcheck.sh
step "proofs of the equivalent mutants" bash scripts/proofs.sh

# Measure the clock insertion across both levels for the integration notes
for corner in SS FF; do
    step "clock insertion at $corner" env CORNER=$corner sta -no_init -no_splash -exit scripts/clock_insertion.tcl
done

echo "signoff: failed steps: ${names_failed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
