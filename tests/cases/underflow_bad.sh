#!/bin/sh
# ============================================================================
# underflow_bad.sh    The underflow proof must fail on a short reset
# ============================================================================

# A reset of one edge lets the mutant keep an underflow from a running
# state. underflow_level takes it at release and the underflow flag at the
# edge after.
report=$(sh tests/formal/underflow.sh 1)
status=$?
echo "$report"
if [ $status -eq 0 ]; then
  echo "underflow_bad: the proof passed a reset of one edge"
  exit 1
fi
if ! echo "$report" | grep -q "failed assertion"; then
  echo "underflow_bad: the proof stopped without a counterexample"
  exit 1
fi
echo "underflow_bad: the proof failed on a reset of one edge, as it must"
