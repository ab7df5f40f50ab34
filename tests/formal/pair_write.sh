#!/bin/sh
# ============================================================================
# pair_write.sh    Proof that pair writes in one slot are never seen
# ============================================================================
#
# Run as: sh tests/formal/pair_write.sh [EXPRESSION], where EXPRESSION
# replaces next_room in the changed sequencer (1'b0 by default). MODE=cover
# with DEPTH=72 shows instead that the state in which the changed sequencer
# still holds a row that the RTL has written is reached from reset.

build=${BUILD:-build/flow}
expression=${1:-1\'b0}
name=$(echo "$expression" | tr -c 'A-Za-z0-9\n' '_')
out=$build/formal/pair_write_$name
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
    -e "s/^  assign next_room   = .*;/  assign next_room   = $expression;/" \
    rtl/tdl_sequencer.sv > $out/tdl_sequencer_mutant.sv
grep -q "^  assign next_room   = $expression;" $out/tdl_sequencer_mutant.sv ||
  fail "next_room was not found in rtl/tdl_sequencer.sv"

sed -e 's/^module control_unit (/module control_unit_mutant (/' \
    -e 's/^  tdl_sequencer u_sequencer/  tdl_sequencer_mutant u_sequencer/' \
    tests/formal/control_unit.sv > $out/control_unit_mutant.sv
grep -q '^  tdl_sequencer_mutant u_sequencer' $out/control_unit_mutant.sv ||
  fail "the sequencer instance was not found in tests/formal/control_unit.sv"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

registers=$(grep -o '\.\\u_[^ ]*' tests/formal/pair_write_miter.sv | sed 's/^\.\\//' | sort -u)
test -n "$registers" || fail "no exposed registers in tests/formal/pair_write_miter.sv"
selection=""
for unit in control_unit control_unit_mutant; do
  for register in $registers; do
    selection="$selection $unit/w:$register"
  done
done

cat > $out/pair_write.sby <<SBY
[options]
mode ${MODE:-prove}
depth ${DEPTH:-10}
multiclock on

[engines]
smtbmc yices

[script]
read_verilog clock_gate_model.v
read_slang --ignore-assertions tdl_sync.sv tdl_clock_gate.sv tdl_config_core.sv tdl_sequencer.sv tdl_sequencer_mutant.sv tdl_row_assembler.sv control_unit.sv control_unit_mutant.sv --top control_unit --top control_unit_mutant
proc
flatten control_unit control_unit_mutant
expose $selection
read_verilog -formal pair_write_miter.sv
prep -top pair_write_miter

[files]
tests/formal/clock_gate_model.v
rtl/tdl_sync.sv
rtl/tdl_clock_gate.sv
rtl/tdl_config_core.sv
rtl/tdl_sequencer.sv
$out/tdl_sequencer_mutant.sv
rtl/tdl_row_assembler.sv
tests/formal/control_unit.sv
$out/control_unit_mutant.sv
tests/formal/pair_write_miter.sv
SBY

sby -f -d $out/proof $out/pair_write.sby > $out/sby.log 2>&1
status=$?
tail -3 $out/sby.log
if [ $status -ne 0 ]; then
  fail "the mutant with next_room = $expression differs from the RTL ($out/sby.log)"
fi
echo "PROOF PASS: a sequencer with next_room = $expression changes no output that the core reads (${MODE:-prove})"
