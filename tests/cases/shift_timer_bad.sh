#!/bin/sh
# ============================================================================
# shift_timer_bad.sh    The shift-timer proof must fail on a seen value
# ============================================================================

# A timer reset to 4 reads the macros in the cycle after reset, which the
# check_valid output of the sequencer shows.
report=$(sh tests/formal/shift_timer.sh 4)
status=$?
echo "$report"
if [ $status -eq 0 ]; then
  echo "shift_timer_bad: the proof passed a timer that reads after reset"
  exit 1
fi
if ! echo "$report" | grep -q "failed assertion"; then
  echo "shift_timer_bad: the proof stopped without a counterexample"
  exit 1
fi
echo "shift_timer_bad: the proof failed on a timer reset to 4, as it must"
