#!/usr/bin/env bash
# Four-state check of the control outputs
set -uo pipefail
cd "$(dirname "$0")/.."

# Prefer the Icarus Verilog of /usr/local/bin, which is newer than the one in /usr/bin
export PATH=/usr/local/bin:$PATH

targets=("$@")
[ ${#targets[@]} -eq 0 ] && targets=(rtl netlist)
rtl_root=${RTL_ROOT:-.}
slice_netlist=${SLICE_NETLIST:-build/plhd_slice/final.v}
top_netlist=${TOP_NETLIST:-build/plhd/final.v}
out=${GATE_DIR:-build/gate}/xcheck

finish() {
    echo "xcheck: $1"
    [ "$1" = PASS ]
    exit
}

for tool in iverilog vvp tclsh python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "xcheck: $tool not found"
        finish FAIL
    fi
done
echo "xcheck: $(iverilog -V 2>&1 | head -n 1) at $(command -v iverilog)"
mkdir -p "$out"
result=PASS

for target in "${targets[@]}"; do
    echo "xcheck: ---- $target"

    # Collect the design files
    if [ "$target" = rtl ]; then
        if ! files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
            designs/plhd.json); then
            echo "xcheck: designs/plhd.json not read"
            result=FAIL
            continue
        fi
        design=()
        for file in $files; do
            design+=("$rtl_root/$file")
        done
        design+=("$rtl_root/rtl/common/fakeram_256x64.v")
        plusargs=""
    elif [ "$target" = netlist ]; then
        missing=0
        for file in "$top_netlist" "$slice_netlist"; do
            if [ ! -s "$file" ]; then
                echo "xcheck: $file not found"
                missing=1
            fi
        done
        if [ $missing -ne 0 ] || ! MODEL_FILE="$out/cells.v" tclsh tb/gate/cell_models.tcl; then
            result=FAIL
            continue
        fi
        design=("$out/cells.v" rtl/common/fakeram_256x64.v "$top_netlist" "$slice_netlist")

        # Icarus needs over 15 minutes for the full run on 126,000 cells, so the netlists get the short one
        plusargs=+short
    else
        echo "xcheck: unknown target $target"
        result=FAIL
        continue
    fi

    # Build and run the bench
    start=$SECONDS
    echo "xcheck: building from ${design[*]}"
    if ! iverilog -g2012 -s xcheck_tb -o "$out/$target.vvp" tb/gate/xcheck_tb.sv tb/gate/tap_driver.sv "${design[@]}" \
        > "$out/$target.build.log" 2>&1; then
        head -n 20 "$out/$target.build.log"
        echo "xcheck: $target build failed, see $out/$target.build.log"
        result=FAIL
        continue
    fi
    echo "xcheck: built in $((SECONDS - start)) s, running"
    start=$SECONDS
    timeout 900 vvp -n "$out/$target.vvp" $plusargs > "$out/$target.log" 2>&1
    status=$?
    echo "xcheck: ran in $((SECONDS - start)) s with exit status $status, log in $out/$target.log"
    grep '^xcheck: ' "$out/$target.log"
    last=$(grep -E '^XCHECK (PASS|FAIL)' "$out/$target.log" | tail -n 1)
    echo "xcheck: $target: ${last:-no verdict}"
    [ "$last" = "XCHECK PASS" ] || result=FAIL
done

finish $result
