#!/usr/bin/env bash
# Scan enable timing at both levels and both corners

set -u
cd "$(dirname "$0")/.."
results=${SCAN_ENABLE_DIR:-build/scan_enable}
sessions=${SCAN_ENABLE_SESSIONS:-4}
mkdir -p "$results"
rm -f "$results"/*.status

# Run the sessions, four at a time unless SCAN_ENABLE_SESSIONS says otherwise
# Each session reads one corner's Liberty, as flat timing does.
for level in plhd plhd_slice; do
  for corner in SS FF; do
    while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
      wait -n
    done
    echo "scan_enable_timing: starting $level at $corner, log in $results/${level}_$corner.log"
    (
      LEVEL=$level CORNER=$corner SCAN_ENABLE_OUT=$results/${level}_$corner \
        sta -no_init -no_splash -exit scripts/scan_enable_timing.tcl > "$results/${level}_$corner.log" 2>&1
      echo $? > "$results/${level}_$corner.status"
      echo "scan_enable_timing: finished $level at $corner: $(grep '^scan_enable_timing: \(PASS\|FAILED\)' "$results/${level}_$corner.log" | tail -n 1)"
    ) &
  done
done
wait

# Collect the verdicts
# A session passes only with exit status 0 and its PASS line, so that a crash or a cut log fails.
failed=0
for level in plhd plhd_slice; do
  for corner in SS FF; do
    log=$results/${level}_$corner.log
    status=$(cat "$results/${level}_$corner.status" 2>/dev/null || echo missing)
    grep '^scan_enable_timing: \([0-9]* SE pins\|scan_en \(rising\|falling\)\)' "$log" | sed "s/^scan_enable_timing:/scan_enable_timing: $level $corner/"
    if [ "$status" != 0 ] || ! grep -q "^scan_enable_timing: PASS, $level at $corner$" "$log"; then
      echo "scan_enable_timing: $level at $corner FAILED (exit status $status), see $log"
      grep '^scan_enable_timing: FAIL ' "$log" | head -n 10
      failed=$((failed + 1))
    fi
  done
done
if [ "$failed" -ne 0 ]; then
  echo "scan_enable_timing: FAIL, $failed of 4 sessions failed"
  exit 1
fi
echo "scan_enable_timing: PASS, both levels at SS and FF"
