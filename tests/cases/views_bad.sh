#!/bin/sh
# ============================================================================
# views_bad.sh    The views read-back must fail on damaged views
# ============================================================================

build=${BUILD:-build/flow}
export BUILD=$build
views=$build/views
bad=$build/views_bad
log=$build/logs/views_bad.log
mkdir -p $build/logs

# Damaged copy of the views
rm -rf $bad
mkdir -p $bad
for file in $views/*; do
  ln -s "$(realpath $file)" $bad/
done

# SS parasitics cut off halfway, inside a net
rm $bad/canoas_tdl_SS.spef
size=$(stat -c %s $views/canoas_tdl_SS.spef)
head -c $((size / 2)) $views/canoas_tdl_SS.spef > $bad/canoas_tdl_SS.spef

# Abstract without its ring_out pin
rm $bad/canoas_tdl.lef
awk '/^  PIN ring_out$/ { skip = 1 } !skip { print } /^  END ring_out$/ { skip = 0 }' \
  $views/canoas_tdl.lef > $bad/canoas_tdl.lef
if grep -q "PIN ring_out" $bad/canoas_tdl.lef; then
  echo "views_bad: ring_out was not removed from the abstract"
  exit 1
fi

if CHECK_VIEWS_DIR=$bad openroad -exit -no_init -threads ${THREADS:-4} scripts/check_views.tcl > $log 2>&1; then
  echo "views_bad: the read-back passed damaged views ($log)"
  exit 1
fi

# Each fault must be named
for fault in "abstract pins .*missing 1: ring_out" "netlist func read" "netlist shift read"; do
  if ! grep -q "^check_views: FAIL *$fault" $log; then
    echo "views_bad: no failure for '$fault' ($log)"
    exit 1
  fi
done
echo "views_bad: the read-back failed on every fault, as it must ($log)"
