#!/bin/sh
# ============================================================================
# ready_reset.sh    Proof that a ready register without reset is unseen
# ============================================================================
#
# Run as: sh tests/formal/ready_reset.sh [EDGES], where EDGES is the least
# number of clk edges in a reset of the unit (4 by default).

build=${BUILD:-build/flow}
edges=${1:-4}
out=$build/formal/ready_reset_$edges
rm -rf $out
mkdir -p $out

fail() {
  echo "PROOF FAIL: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Changed copies of the row assembler and of the unit
# ----------------------------------------------------------------------------

# The reset of ready_register is stuck inactive, so the register loads
# ready_next in reset as well.
perl -0pe "s/^module tdl_row_assembler \(/module tdl_row_assembler_mutant (/m;
           s/if \(!reset_n\) begin(\n *ready_register <= 1'b0;)/if (!1'b1) begin\$1/" \
  rtl/tdl_row_assembler.sv > $out/tdl_row_assembler_mutant.sv
grep -q "^module tdl_row_assembler_mutant (" $out/tdl_row_assembler_mutant.sv ||
  fail "the module line was not found in rtl/tdl_row_assembler.sv"
grep -B1 "ready_register <= 1'b0;" $out/tdl_row_assembler_mutant.sv | grep -q "if (!1'b1) begin" ||
  fail "the reset of ready_register was not found in rtl/tdl_row_assembler.sv"

sed -e 's/^module control_unit (/module control_unit_mutant (/' \
    -e 's/^  tdl_row_assembler u_assembler/  tdl_row_assembler_mutant u_assembler/' \
    tests/formal/control_unit.sv > $out/control_unit_mutant.sv
grep -q '^  tdl_row_assembler_mutant u_assembler' $out/control_unit_mutant.sv ||
  fail "the assembler instance was not found in tests/formal/control_unit.sv"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

registers=$(grep -o '\.\\u_[^ ]*' tests/formal/ready_reset_miter.sv | sed 's/^\.\\//' | sort -u)
test -n "$registers" || fail "no exposed registers in tests/formal/ready_reset_miter.sv"
selection=""
for unit in control_unit control_unit_mutant; do
  for register in $registers; do
    selection="$selection $unit/w:$register"
  done
done

# The proof runs on z3, because the installed Yices can pass a false
# property on wide sums.
cat > $out/ready_reset.sby <<SBY
[options]
mode prove
depth ${DEPTH:-8}
multiclock on

[engines]
smtbmc z3

[script]
read_verilog clock_gate_model.v
read_slang --ignore-assertions tdl_sync.sv tdl_clock_gate.sv tdl_config_core.sv tdl_sequencer.sv tdl_row_assembler.sv tdl_row_assembler_mutant.sv control_unit.sv control_unit_mutant.sv --top control_unit --top control_unit_mutant
proc
flatten control_unit control_unit_mutant
expose $selection
read_verilog -formal ready_reset_miter.sv
chparam -set RESET_EDGES $edges ready_reset_miter
prep -top ready_reset_miter

[files]
tests/formal/clock_gate_model.v
rtl/tdl_sync.sv
rtl/tdl_clock_gate.sv
rtl/tdl_config_core.sv
rtl/tdl_sequencer.sv
rtl/tdl_row_assembler.sv
$out/tdl_row_assembler_mutant.sv
tests/formal/control_unit.sv
$out/control_unit_mutant.sv
tests/formal/ready_reset_miter.sv
SBY

sby -f -d $out/proof $out/ready_reset.sby > $out/sby.log 2>&1
status=$?
tail -3 $out/sby.log
if [ $status -ne 0 ]; then
  fail "the mutant with resets of $edges edges differs from the RTL ($out/sby.log)"
fi
echo "PROOF PASS: a ready register without reset changes no output of the unit in resets of $edges edges"
