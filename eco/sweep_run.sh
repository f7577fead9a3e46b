#!/usr/bin/env bash
# One run of the patched bench's error_capture: BINARY LOG_STEM PERIOD_NS SEED [PLUSARG ...].
# The log is LOG_STEM_PERIOD_seedSEED.log. Prints one line: period, seed, verdict (BENCH PASS,
# BENCH FAIL, time-out or no verdict), the number of errors that the sweep's own checks printed,
# and the first error printed. SWEEP_TIMEOUT (seconds, default 600) bounds the run.
set -u
binary=$1 stem=$2 period=$3 seed=$4
shift 4
log=${stem}_${period}_seed${seed}.log
timeout "${SWEEP_TIMEOUT:-600}" "$binary" +test=error_capture +seed="$seed" +period_ns="$period" "$@" > "$log" 2>&1
[ $? -eq 124 ] && echo "time-out" >> "$log"
verdict=$(grep -m1 -o 'BENCH PASS\|BENCH FAIL\|^time-out' "$log" || echo 'no verdict')
sweep='ERROR bench: error_capture: \(beat [0-9]* core edges\|a read saw a beat\|the sweep did not reach\|no address phase\)'
printf '%-6s %-5s %-11s sweep errors %-3s %s\n' "$period" "$seed" "$verdict" "$(grep -c "$sweep" "$log")" \
  "$(grep -m1 'ERROR' "$log" | cut -c1-160)"
