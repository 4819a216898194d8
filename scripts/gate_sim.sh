#!/usr/bin/env bash
# Gate-level simulations of the final netlists
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
levels=${2:-slice top}
slice_netlist=${SLICE_NETLIST:-build/plhd_slice/final.v}
top_netlist=${TOP_NETLIST:-build/plhd/final.v}
slice_description=${SLICE_DESCRIPTION:-build/plhd_slice/views/plhd_slice_scan.txt}
top_description=${TOP_DESCRIPTION:-build/plhd/views/plhd_scan.txt}
vectors=${BIST_VECTORS:-build/plhd/views/plhd_bist.vec}
out=${GATE_DIR:-build/gate}
seed=${SEED:-1}
jobs=${GATE_JOBS:-4}

finish() {
    echo "gate_sim $mode: $1"
    [ "$1" = PASS ]
    exit
}

if [ "$mode" != scan ] && [ "$mode" != bist ]; then
    echo "usage: scripts/gate_sim.sh scan [slice|top] | bist [rtl]"
    finish FAIL
fi

# Check the tools and inputs
for tool in verilator tclsh; do
    if ! command -v "$tool" > /dev/null; then
        echo "gate_sim: $tool not found"
        finish FAIL
    fi
done
if [ "$mode" = bist ] && [ "$levels" = rtl ]; then
    needed=("$vectors")
elif [ "$mode" = bist ]; then
    needed=("$slice_netlist" "$top_netlist" "$vectors")
else
    needed=("$slice_netlist")
    [[ " $levels " == *" top "* ]] && needed+=("$top_netlist")
fi
[ "$mode" = scan ] && [[ " $levels " == *" slice "* ]] && needed+=("$slice_description")
[ "$mode" = scan ] && [[ " $levels " == *" top "* ]] && needed+=("$top_description")
for file in "${needed[@]}"; do
    if [ ! -s "$file" ]; then
        echo "gate_sim: $file not found"
        finish FAIL
    fi
done

# Generate the cell models
mkdir -p "$out/models"
if ! MODEL_FILE="$out/models/cells.v" tclsh tb/gate/cell_models.tcl; then
    echo "gate_sim: cell models not written"
    finish FAIL
fi

# Build a bench with Verilator: name, top module, files
# DFG and C++ optimization are off. They took over half of the top's build time, and the runs stay short without them.
build() {
    local name=$1
    local top=$2
    shift 2
    local start=$SECONDS
    mkdir -p "$out/$name"
    echo "gate_sim: building $name from $*"
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -fno-dfg --x-assign unique --x-initial unique \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --output-split 5000 \
        --top-module "$top" -Mdir "$out/$name/obj" -o "$top" "$@" > "$out/$name/build.log" 2>&1; then
        grep -m 10 '%Error' "$out/$name/build.log"
        echo "gate_sim: $name build failed, see $out/$name/build.log"
        return 1
    fi
    echo "gate_sim: $name built in $((SECONDS - start)) s"
}

# Run a built bench from a random start: name, top module, plusargs
run() {
    local name=$1
    local top=$2
    shift 2
    local start=$SECONDS
    echo "gate_sim: running $name $*"
    timeout 600 "$out/$name/obj/$top" "$@" +verilator+rand+reset+2 "+verilator+seed+$seed" > "$out/$name/run.log" 2>&1
    local status=$?
    echo "gate_sim: $name ran in $((SECONDS - start)) s with exit status $status, log in $out/$name/run.log"
}

# Print a run's own lines, ahead of the simulator's closing report
bench_lines() {
    sed -n '/^- .*: Verilog \$finish/q;/^- S i m u l a t i o n/q;p' "$1"
}

macro_model=rtl/common/fakeram_256x64.v
models=$out/models/cells.v
result=PASS

if [ "$mode" = scan ]; then
    for level in $levels; do
        name=scan_$level
        mkdir -p "$out/$name"
        if [ "$level" = slice ]; then
            description=$slice_description
            netlists=("$slice_netlist")
        elif [ "$level" = top ]; then
            description=$top_description
            netlists=("$top_netlist" "$slice_netlist")
        else
            echo "gate_sim: unknown level $level"
            finish FAIL
        fi

        # The bench takes each chain's length and polarity, and a reference to every element, from the description
        echo "gate_sim: ---- scan flush of $level, chains from $description"
        if ! tclsh tb/gate/chain_table.tcl "$description" "$out/$name/chains.txt" "$out/$name/elements.txt" \
            "$out/$name/elements.svh"; then
            echo "gate_sim: chain description of $level not read"
            result=FAIL
            continue
        fi
        if ! build "$name" "scan_${level}_tb" "+incdir+$out/$name" tb/gate/scan_${level}_tb.sv tb/gate/scan_flush.sv \
            tb/gate/tap_driver.sv "$models" "$macro_model" "${netlists[@]}"; then
            result=FAIL
            continue
        fi
        run "$name" "scan_${level}_tb" "+chains=$out/$name/chains.txt" "+elements=$out/$name/elements.txt"
        bench_lines "$out/$name/run.log" | grep '^scan: '
        last=$(bench_lines "$out/$name/run.log" | tail -n 1)
        echo "gate_sim: $level: $last"
        [ "$last" = "SCAN PASS" ] || result=FAIL
    done
fi

if [ "$mode" = bist ]; then
    if [ "$levels" = rtl ]; then
        echo "gate_sim: ---- BIST vectors from $vectors replayed on the RTL"
        sources=(rtl/common/*.v rtl/slice/*.v rtl/top/*.v rtl/plhd.v)
        replay=bist_replay_rtl
    else
        echo "gate_sim: ---- BIST through the TAP on $top_netlist with slices from $slice_netlist"
        sources=("$models" "$macro_model" "$top_netlist" "$slice_netlist")
        replay=bist_replay
        name=bist
        if build "$name" plhd_tb tb/plhd_tb.sv "${sources[@]}"; then
            run "$name" plhd_tb +test=bist +period_ns=0.909
            bench_lines "$out/$name/run.log" | grep -E 'BIST|BENCH FAIL' | head -n 20
            last=$(bench_lines "$out/$name/run.log" | tail -n 1)
            echo "gate_sim: bench: $last"

            # The bench prints BISTSTAT when a full run ends, which must read pass from all 20 macros
            if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/$name/run.log"; then
                result=FAIL
            elif ! grep -q 'BISTSTAT 0x1fffff after' "$out/$name/run.log"; then
                echo "gate_sim: no BISTSTAT with done and all 20 pass bits in the log"
                result=FAIL
            else
                echo "gate_sim: BISTSTAT read done with a pass from all 20 macros"
            fi
        else
            result=FAIL
        fi
        echo "gate_sim: ---- BIST vectors from $vectors replayed on the same netlists"
    fi

    # Replay the vector file that product test receives
    if build "$replay" bist_replay_tb tb/gate/bist_replay_tb.sv "${sources[@]}"; then
        run "$replay" bist_replay_tb "+vectors=$vectors" +period_ns=0.909
        bench_lines "$out/$replay/run.log" | grep '^replay: '
        last=$(bench_lines "$out/$replay/run.log" | tail -n 1)
        echo "gate_sim: replay: $last"
        [ "$last" = "REPLAY PASS" ] || result=FAIL
    else
        result=FAIL
    fi
fi

finish $result
