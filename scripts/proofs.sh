#!/usr/bin/env bash
# Equivalence proofs of the surviving mutants
set -uo pipefail
cd "$(dirname "$0")/.."

out=${PROOFS_DIR:-build/proofs}
limit=${PROOF_TIMEOUT:-600}
export PLHD_ROOT=$PWD

# Check the tools
for tool in sby yosys yices-smt2 tclsh timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "proofs: $tool not found"
        echo "proofs: FAILED, the proofs cannot run without $tool"
        exit 1
    fi
done
echo "proofs: $(sby --version 2>&1 | head -n 1), $(yosys -V | cut -d ' ' -f 1-2), into $out"

passed=0
failed=0
names_failed=()

# Count one result
record() {
    local name="$1"
    local verdict="$2"
    local detail="$3"
    if [ "$verdict" = ok ]; then
        passed=$((passed + 1))
        echo "proofs: $name $detail"
    else
        failed=$((failed + 1))
        names_failed+=("$name")
        echo "proofs: $name FAILED, $detail"
    fi
}

shopt -s nullglob
sby_files=(tests/proofs/*/*.sby)
if [ ${#sby_files[@]} -eq 0 ]; then
    echo "proofs: FAILED, no .sby file under tests/proofs"
    exit 1
fi

for sby_file in "${sby_files[@]}"; do
    proof=$(basename "$(dirname "$sby_file")")
    dir=$out/$proof
    rm -rf "$dir"
    mkdir -p "$dir/copies"

    # Write the mutated copies from the checked-out RTL
    echo "proofs: ---- $proof"
    if ! tclsh "tests/proofs/$proof/copies.tcl" "$PLHD_ROOT" "$dir/copies" > "$dir/copies.log" 2>&1; then
        cat "$dir/copies.log"
        record "$proof" fail "the mutated copies could not be written"
        continue
    fi
    sed 's/^/proofs:   /' "$dir/copies.log"
    export PROOF_COPIES
    PROOF_COPIES=$(realpath "$dir/copies")

    tasks=$(sby --dumptasks "$sby_file") || tasks=""
    if [ -z "$tasks" ]; then
        record "$proof" fail "no task in $sby_file"
        continue
    fi

    # Run each task, a control must end in a counterexample
    for task in $tasks; do
        expected=PASS
        [[ $task == control* ]] && expected=FAIL
        start=$SECONDS
        timeout --kill-after=30 "$limit" sby -f -d "$dir/$task" "$sby_file" "$task" > "$dir/$task.log" 2>&1
        status=$?
        seconds=$((SECONDS - start))
        result=$(cut -d ' ' -f 1 "$dir/$task/status" 2>/dev/null)
        step=$(grep -o 'failed assertion .* step [0-9]*' "$dir/$task.log" | head -n 1 | grep -o 'step [0-9]*')
        name="$proof/$task"
        if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
            record "$name" fail "timed out after $limit s (log $dir/$task.log)"
        elif [ "$expected" = PASS ] && [ "$status" -eq 0 ] && [ "$result" = PASS ]; then
            record "$name" ok "PASS in $seconds s"
        elif [ "$expected" = FAIL ] && [ "$status" -eq 2 ] && [ "$result" = FAIL ] && [ -n "$step" ]; then
            record "$name" ok "control FAIL as expected, counterexample at $step, in $seconds s"
        else
            grep -E 'ERROR|failed assertion|DONE' "$dir/$task.log" | tail -n 3 | sed 's/^/proofs:   /'
            record "$name" fail "expected $expected, sby gave ${result:-no status} (exit $status, log $dir/$task.log)"
        fi
    done
done

echo "proofs: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "proofs: FAILED ${names_failed[*]}"
    exit 1
fi
echo "proofs: PASS"
