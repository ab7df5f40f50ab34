#!/bin/sh
# ============================================================================
# floorplan_bad.sh    The floorplan check must fail on a broken floorplan
# ============================================================================

set -e
build=${BUILD:-build/flow}
export BUILD=$build
mkdir -p $build/reports
report=$build/reports/floorplan_bad.txt

openroad -exit -no_init tests/cases/floorplan_bad.tcl > $build/logs/floorplan_bad.log 2>&1
if openroad -python -exit scripts/check_floorplan.py $build/floorplan_bad.odb tests/cases/floorplan_bad.mk > $report 2>&1; then
  echo "floorplan_bad: the check passed a broken floorplan ($report)"
  exit 1
fi

# Each fault must be named
for fault in "settings *FLOORPLAN_UTILIZATION" "settings *TECH_SIGNAL_LAYERS" \
             "keep-out *1 instances inside" "pins .*pixel_valid on east" "macros *group 1 odd  MY" \
             "spares *farthest placed cell"; do
  if ! grep -q "^FAIL $fault" $report; then
    echo "floorplan_bad: no failure for '$fault' ($report)"
    exit 1
  fi
done
echo "floorplan_bad: the check failed on every fault, as it must ($report)"
