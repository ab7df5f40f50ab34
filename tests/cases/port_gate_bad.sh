#!/bin/sh
# ============================================================================
# port_gate_bad.sh    The port-gate proof must fail on short resets
# ============================================================================

# A pulse of rst_n between two edges opens the mutant's port gate at the
# next edge while ready_register still holds 1, so pixel_ready differs. A
# reset of one cycle opens it while entry_bits still holds a level formed
# before the reset, so entry_row differs at the second edge after release.
for cycles in 0 1; do
  report=$(sh tests/formal/port_gate.sh $cycles)
  status=$?
  echo "$report"
  if [ $status -eq 0 ]; then
    echo "port_gate_bad: the proof passed a reset of $cycles cycles"
    exit 1
  fi
  if ! echo "$report" | grep -q "failed assertion"; then
    echo "port_gate_bad: the proof stopped without a counterexample at $cycles cycles"
    exit 1
  fi
done
echo "port_gate_bad: the proof failed on resets of 0 and 1 cycles, as it must"
