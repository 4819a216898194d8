#!/usr/bin/env bash
# Testbench build and runs
set -uo pipefail
cd "$(dirname "$0")/.."

simulator=verilator
if [ "${1:-}" = "--icarus" ]; then
    simulator=icarus
    shift
fi
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(workload bands gaps edges periods back_to_back resets reset_commit apb bist tap_parked full_scale)
fi

build=build/bench/$simulator
mkdir -p "$build"
sources=(tb/plhd_tb.sv rtl/common/*.v rtl/slice/*.v rtl/top/*.v rtl/plhd.v)

# Build the bench
echo "run: building with $simulator"
start=$SECONDS
if [ "$simulator" = verilator ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module plhd_tb \
        -Mdir "$build/obj" -o plhd_tb "${sources[@]}" > "$build/build.log" 2>&1
    status=$?
    command=("$build/obj/plhd_tb")
else
    iverilog -g2012 -s plhd_tb -o "$build/plhd_tb.vvp" "${sources[@]}" > "$build/build.log" 2>&1
    status=$?
    command=(vvp -n "$build/plhd_tb.vvp")
fi
if [ $status -ne 0 ]; then
    tail -n 20 "$build/build.log"
    echo "run: build failed, see $build/build.log"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
fi
echo "run: built in $((SECONDS - start)) s"

# Run each test, four at a time
run_one() {
    local test=$1
    local log="$build/$test.log"
    local begin=$SECONDS
    "${command[@]}" "+test=$test" +period_ns=0.909 > "$log" 2>&1
    # Read the bench's own last line, ahead of the simulator's closing report
    local last
    last=$(sed -n '/^- .*: Verilog \$finish/q;/^- S i m u l a t i o n/q;/: \$finish called at /q;p' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "run: $test passed in $((SECONDS - begin)) s"
    else
        echo "run: $test FAILED in $((SECONDS - begin)) s, see $log"
        grep -m 5 "BENCH FAIL" "$log"
    fi
    grep "^FIGURE" "$log" | sed "s/^/run: $test: /"
}
export -f run_one
export build
export command_text="${command[*]}"

printf '%s\n' "${tests[@]}" | xargs -P 4 -I{} bash -c 'command=($command_text); run_one {}' | tee "$build/results.txt"
# Count a run that reported nothing as failed
passed=$(grep -c "^run: [a-z_]* passed" "$build/results.txt")
failed=$((${#tests[@]} - passed))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
