#!/bin/sh
# ============================================================================
# ready_reset_bad.sh    The ready-reset proof must fail on a short reset
# ============================================================================

# A reset of one edge lets the mutant keep ready high from a running state,
# and pixel_ready shows it in the first cycle after release.
report=$(sh tests/formal/ready_reset.sh 1)
status=$?
echo "$report"
if [ $status -eq 0 ]; then
  echo "ready_reset_bad: the proof passed a reset of one edge"
  exit 1
fi
if ! echo "$report" | grep -q "failed assertion"; then
  echo "ready_reset_bad: the proof stopped without a counterexample"
  exit 1
fi
echo "ready_reset_bad: the proof failed on a reset of one edge, as it must"
