#!/bin/sh
# ============================================================================
# shift_timer.sh    Proof that a shift-timer reset value is never seen
# ============================================================================
#
# Run as: sh tests/formal/shift_timer.sh [VALUE], where VALUE is the reset
# value of the changed timer (2 by default).

build=${BUILD:-build/flow}
value=${1:-2}
out=$build/formal/shift_timer_$value
rm -rf $out
mkdir -p $out

fail() {
  echo "PROOF FAIL: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Changed copies of the sequencer and of the unit
# ----------------------------------------------------------------------------

sed -e 's/^module tdl_sequencer (/module tdl_sequencer_mutant (/' \
    -e "s/^      shift_timer <= 5'd0;/      shift_timer <= 5'd$value;/" \
    rtl/tdl_sequencer.sv > $out/tdl_sequencer_mutant.sv
grep -q "^      shift_timer <= 5'd$value;" $out/tdl_sequencer_mutant.sv ||
  fail "the reset of shift_timer was not found in rtl/tdl_sequencer.sv"

sed -e 's/^module sequencer_unit (/module sequencer_unit_mutant (/' \
    -e 's/^  tdl_sequencer u_sequencer/  tdl_sequencer_mutant u_sequencer/' \
    tests/formal/sequencer_unit.sv > $out/sequencer_unit_mutant.sv
grep -q '^  tdl_sequencer_mutant u_sequencer' $out/sequencer_unit_mutant.sv ||
  fail "the sequencer instance was not found in tests/formal/sequencer_unit.sv"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

registers="u_sequencer.shift_timer u_sequencer.last_row u_sequencer.write_room
  u_sequencer.data_valid u_sequencer.product_valid u_sequencer.underflow_product
  u_sequencer.underflow_level u_sequencer.check_segment u_sequencer.data_segment
  u_sequencer.product_segment u_sequencer.level_segment u_config.copy_state
  u_config.reload_due u_config.thresholds u_config.u_request_sync.first_stage
  u_config.u_request_sync.data_out u_config.u_control_gate.gate.open
  u_config.u_window_gate.gate.open u_config.u_dose_gate.gate.open"
selection=""
for unit in sequencer_unit sequencer_unit_mutant; do
  for register in $registers; do
    selection="$selection $unit/w:$register"
  done
done

cat > $out/shift_timer.sby <<SBY
[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_verilog clock_gate_model.v
read_slang --ignore-assertions tdl_sync.sv tdl_clock_gate.sv tdl_config_core.sv tdl_sequencer.sv tdl_sequencer_mutant.sv sequencer_unit.sv sequencer_unit_mutant.sv --top sequencer_unit --top sequencer_unit_mutant
proc
flatten sequencer_unit sequencer_unit_mutant
expose $selection
read_verilog -formal shift_timer_miter.sv
prep -top shift_timer_miter

[files]
tests/formal/clock_gate_model.v
rtl/tdl_sync.sv
rtl/tdl_clock_gate.sv
rtl/tdl_config_core.sv
rtl/tdl_sequencer.sv
$out/tdl_sequencer_mutant.sv
tests/formal/sequencer_unit.sv
$out/sequencer_unit_mutant.sv
tests/formal/shift_timer_miter.sv
SBY

sby -f -d $out/proof $out/shift_timer.sby > $out/sby.log 2>&1
status=$?
tail -3 $out/sby.log
if [ $status -ne 0 ]; then
  fail "the mutant with reset value $value differs from the RTL ($out/sby.log)"
fi
echo "PROOF PASS: a shift timer reset to $value changes no output of the sequencer unit"
