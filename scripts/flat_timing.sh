#!/usr/bin/env bash
# Flat timing in every mode at both corners

set -u
cd "$(dirname "$0")/.."
results=${FLAT_DIR:-build/flat}
sessions=${FLAT_SESSIONS:-4}
mkdir -p "$results"
rm -f "$results"/*.status

# Run the sessions, four at a time unless FLAT_SESSIONS says otherwise
# Each session reads one corner's Liberty, because a generated or propagated clock mixes corners in one session.
for mode in func bist shift capture; do
  for corner in SS FF; do
    while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
      wait -n
    done
    echo "flat_timing: starting $mode at $corner, log in $results/${mode}_$corner.log"
    (
      MODE=$mode CORNER=$corner FLAT_OUT=$results/${mode}_$corner \
        sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$results/${mode}_$corner.log" 2>&1
      echo $? > "$results/${mode}_$corner.status"
      echo "flat_timing: finished $mode at $corner: $(grep '^flat_timing: \(PASS\|FAILED\)' "$results/${mode}_$corner.log" | tail -n 1)"
    ) &
  done
done
wait

# Collect the verdicts
# A session passes only with exit status 0 and its PASS line, so that a crash or a cut log fails.
failed=0
for mode in func bist shift capture; do
  for corner in SS FF; do
    log=$results/${mode}_$corner.log
    status=$(cat "$results/${mode}_$corner.status" 2>/dev/null || echo missing)
    grep '^flat_timing: \(setup\|hold\) WNS' "$log" | sed "s/^flat_timing:/flat_timing: $mode $corner/"
    if [ "$status" != 0 ] || ! grep -q "^flat_timing: PASS, $mode at $corner$" "$log"; then
      echo "flat_timing: $mode at $corner FAILED (exit status $status), see $log"
      grep '^flat_timing: FAIL ' "$log" | head -n 10
      failed=$((failed + 1))
    fi
  done
done
if [ "$failed" -ne 0 ]; then
  echo "flat_timing: FAIL, $failed of 8 sessions failed"
  exit 1
fi
echo "flat_timing: PASS, every mode at SS and FF"
