#!/bin/sh
# Verdict of one bench log: its last line of our own is BENCH PASS, and no failure was printed.
# Lines that start with "- " are the simulator's own closing report, and lines "NAME: warning: ..."
# its closing summary of warnings.
log="$1"
last=$(grep -v '^- ' "$log" | grep -v '^[[:alnum:]_-]*: warning: ' | grep -v '^[[:space:]]*$' | tail -n 1)
# The bench and the model print each failure as "TIME ERROR bench: ..." or "TIME ERROR model: ...";
# other lines may count ERROR responses of the register port.
if grep -q -E -e 'BENCH FAIL' -e '%Error' -e '^ERROR' -e ' ERROR (bench|model):' "$log"; then
  echo "FAIL $log"
  exit 1
fi
if [ "$last" != "BENCH PASS" ]; then
  echo "FAIL $log (last line: $last)"
  exit 1
fi
echo "PASS $log"
