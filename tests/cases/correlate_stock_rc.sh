#!/bin/sh
# ============================================================================
# correlate_stock_rc.sh    The correlation check must fail on the kit's RC
# ============================================================================

build=${BUILD:-build/flow}
export BUILD=$build
mkdir -p $build/logs
log=$build/logs/correlate_stock_rc.log

if CORRELATE_ACTION=check CORRELATE_RC=tests/cases/correlate_stock_rc.tcl \
   openroad -exit -no_init scripts/correlate.tcl > $log 2>&1; then
  echo "correlate_stock_rc: the check passed the kit's stock RC ($log)"
  exit 1
fi
if ! grep -q "^correlate: FAIL" $log; then
  echo "correlate_stock_rc: the check stopped without a verdict ($log)"
  exit 1
fi
echo "correlate_stock_rc: the check failed on the kit's stock RC, as it must ($log)"
