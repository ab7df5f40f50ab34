#!/bin/sh
# ============================================================================
# pair_write_bad.sh    The pair-write proof must fail on a seen change
# ============================================================================

# With next_room stuck at 1 the sequencer writes a second row past the stall
# rule, so W differs when a shift reads.
report=$(sh tests/formal/pair_write.sh "1'b1")
status=$?
echo "$report"
if [ $status -eq 0 ]; then
  echo "pair_write_bad: the proof passed a sequencer that writes past the stall rule"
  exit 1
fi
if ! echo "$report" | grep -q "failed assertion"; then
  echo "pair_write_bad: the proof stopped without a failed assertion"
  exit 1
fi
echo "pair_write_bad: the proof failed with next_room stuck at 1, as it must"
