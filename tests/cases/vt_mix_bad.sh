#!/bin/sh
# ============================================================================
# vt_mix_bad.sh    The Vt check must fail on 60% SLVT
# ============================================================================

report=$(python3 scripts/check_vt_mix.py tests/cases/vt_mix_bad.v)
status=$?
echo "$report"
if [ $status -eq 0 ]; then
  echo "vt_mix_bad: the check passed a netlist with 60% SLVT"
  exit 1
fi
if ! echo "$report" | grep -q "FAIL, SLVT 60.00% of 5 cells"; then
  echo "vt_mix_bad: the check failed without naming the SLVT share"
  exit 1
fi
echo "vt_mix_bad: the check failed on 60% SLVT, as it must"
