#!/usr/bin/env bash
# Sign-off of both levels and the own checks
# With no argument both parts run in turn. 'slice' runs the slice's part and keeps its counts for 'top', which runs
# the rest and gives the verdict of both; make runs the slice's part beside the top's stages. Each level's sign-off
# run records its figures in runs/signoff.csv (--record), which a records commit then takes.
set -uo pipefail
cd "$(dirname "$0")/.."
part=${1:-all}
case "$part" in
    all|slice|top) ;;
    *) echo "signoff: unknown part '$part' (all, slice or top)"; exit 2 ;;
esac

# The slice signs off at NUM_CORES, the top at TOP_CORES (both pinned in the Makefile)
cores=${NUM_CORES:-8}
top_cores=${TOP_CORES:-12}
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

# Own checks of the targets that the sign-off command does not measure
level_checks() {
    local level="$1"
    step "$level floorplan and scan targets" env LEVEL=$level BUILD=build \
        openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl
    step "$level cell and hold-buffer targets" env LEVEL=$level BUILD=build \
        openroad -no_init -no_splash -exit -threads 4 scripts/check_targets.tcl
}

# The slice's part, judged first, since the top's levels check needs its pass
slice_counts=build/signoff_logs/plhd_slice_steps.txt
if [ "$part" != top ]; then
    rm -f "$slice_counts"
    step "slice sign-off" verdict build/signoff_logs/plhd_slice.log signoff run signoff/plhd_slice.toml -j "$cores" --record
    level_checks plhd_slice
    if [ "$part" = slice ]; then
        # The counts go to the top's part, which gives the verdict; this part fails only if it cannot keep them.
        printf '%s\n%s\n' "$passed $failed" "${names_failed[*]:-}" > "$slice_counts" || exit 1
        echo "signoff: slice part $passed passed, $failed failed; the verdict follows the top's part"
        exit 0
    fi
else
    # A missing or unreadable count file fails the run: the slice's part has not run.
    slice_passed=
    slice_failed=
    slice_names=
    if ! { read -r slice_passed slice_failed && read -r slice_names; } < "$slice_counts" \
        || ! [[ "$slice_passed" =~ ^[0-9]+$ && "$slice_failed" =~ ^[0-9]+$ ]]; then
        echo "signoff: FAIL the slice's part has left no counts in $slice_counts"
        exit 1
    fi
    passed=$slice_passed
    failed=$slice_failed
    [ -n "$slice_names" ] && names_failed+=("$slice_names")
    echo "signoff: slice part $slice_passed passed, $slice_failed failed (from $slice_counts)"
fi

# The top's sign-off runs in the background, beside the checks that do not read its results
# Flat timing, scan enable timing and the clock insertion read sign-off's extraction, so they wait for it.
top_status=build/signoff_logs/plhd.status
top_console=build/signoff_logs/plhd_console.log
rm -f "$top_status"
(
    verdict build/signoff_logs/plhd.log signoff run signoff/plhd.toml -j "$top_cores" --record > "$top_console" 2>&1
    echo $? > "$top_status"
) &
top_job=$!
echo "signoff: top sign-off started in the background, console in $top_console"
level_checks plhd
step "scan shift simulation" bash scripts/gate_sim.sh scan
step "BIST through the TAP on the final netlists" bash scripts/gate_sim.sh bist
step "four-state simulation" bash scripts/xcheck.sh
step "proofs of the equivalent mutants" bash scripts/proofs.sh

# The background run passes only with its verdict's status 0; a missing status (a killed run) fails.
top_verdict() {
    wait "$top_job"
    grep '^signoff: verdict ' "$top_console"
    [ "$(cat "$top_status" 2>/dev/null)" = 0 ]
}
step "top sign-off" top_verdict
step "flat timing" bash scripts/flat_timing.sh
step "scan enable timing" bash scripts/scan_enable_timing.sh

# Measure the clock insertion across both levels for the integration notes
for corner in SS FF; do
    step "clock insertion at $corner" env CORNER=$corner sta -no_init -no_splash -exit scripts/clock_insertion.tcl
done

echo "signoff: failed steps: ${names_failed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
