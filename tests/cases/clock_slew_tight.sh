#!/bin/sh
# ============================================================================
# clock_slew_tight.sh    The clock-slew check must fail on a tight limit
# ============================================================================

build=${BUILD:-build/flow}
export BUILD=$build
mkdir -p $build/logs
log=$build/logs/clock_slew_tight.log

if CLOCK_SLEW_SDC=tests/cases/clock_slew_tight.sdc \
   openroad -exit -no_init scripts/check_clock_slew.tcl > $log 2>&1; then
  echo "clock_slew_tight: the check passed a 10 ps clock-path limit ($log)"
  exit 1
fi

# Every mode and corner must count pins over the limit
for case in "func *SS" "func *TT" "func *FF" "shift *SS" "shift *TT" "shift *FF"; do
  if ! grep -q "check_clock_slew: $case *10.0 *[0-9.]* *[1-9][0-9]* " $log; then
    echo "clock_slew_tight: no pins over the limit in '$case' ($log)"
    exit 1
  fi
done
echo "clock_slew_tight: the check failed in every mode and corner, as it must ($log)"
