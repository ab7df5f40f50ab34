#!/bin/sh
# ============================================================================
# hold_buffers_bad.sh    The hold buffer check must fail on 501
# ============================================================================

report=$(python3 scripts/check_hold_buffers.py tests/cases/hold_buffers_bad.rpt 500)
status=$?
echo "$report"
if [ $status -eq 0 ]; then
  echo "hold_buffers_bad: the check passed 501 hold buffers against a limit of 500"
  exit 1
fi
if ! echo "$report" | grep -q "FAIL: 501 hold buffers, limit 500"; then
  echo "hold_buffers_bad: the check failed without naming the count"
  exit 1
fi
echo "hold_buffers_bad: the check failed on 501 hold buffers, as it must"
