#!/bin/sh
# ============================================================================
# underflow.sh    Proof that an underflow stage without reset is unseen
# ============================================================================
#
# Run as: sh tests/formal/underflow.sh [EDGES], where EDGES is the least
# number of clk edges in a reset of the unit (4 by default).

build=${BUILD:-build/flow}
edges=${1:-4}
out=$build/formal/underflow_$edges
rm -rf $out
mkdir -p $out

fail() {
  echo "PROOF FAIL: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Changed copies of the sequencer and of the unit
# ----------------------------------------------------------------------------

# underflow_product leaves the flag block for a register of its own without
# reset, so it loads underflow_found in reset as well.
perl -0pe "s/^module tdl_sequencer \(/module tdl_sequencer_mutant (/m;
           s/\n      underflow_product <= 1'b0;//;
           s/\n      underflow_product <= underflow_found;//;
           s/^endmodule/  always_ff \@(posedge clk) begin\n    underflow_product <= underflow_found;\n  end\n\nendmodule/m" \
  rtl/tdl_sequencer.sv > $out/tdl_sequencer_mutant.sv
grep -q "^module tdl_sequencer_mutant (" $out/tdl_sequencer_mutant.sv ||
  fail "the module line was not found in rtl/tdl_sequencer.sv"
test "$(grep -c 'underflow_product <=' $out/tdl_sequencer_mutant.sv)" -eq 1 ||
  fail "the two assignments of underflow_product were not found in rtl/tdl_sequencer.sv"
grep -B1 "underflow_product <= underflow_found;" $out/tdl_sequencer_mutant.sv | grep -q "^  always_ff @(posedge clk) begin" ||
  fail "the register without reset was not formed"

sed -e 's/^module sequencer_unit (/module sequencer_unit_mutant (/' \
    -e 's/^  tdl_sequencer u_sequencer/  tdl_sequencer_mutant u_sequencer/' \
    tests/formal/sequencer_unit.sv > $out/sequencer_unit_mutant.sv
grep -q '^  tdl_sequencer_mutant u_sequencer' $out/sequencer_unit_mutant.sv ||
  fail "the sequencer instance was not found in tests/formal/sequencer_unit.sv"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

registers=$(grep -o '\.\\u_[^ ]*' tests/formal/underflow_miter.sv | sed 's/^\.\\//' | sort -u)
test -n "$registers" || fail "no exposed registers in tests/formal/underflow_miter.sv"
selection=""
for unit in sequencer_unit sequencer_unit_mutant; do
  for register in $registers; do
    selection="$selection $unit/w:$register"
  done
done

cat > $out/underflow.sby <<SBY
[options]
mode prove
depth ${DEPTH:-8}
multiclock on

[engines]
smtbmc yices

[script]
read_verilog clock_gate_model.v
read_slang --ignore-assertions tdl_sync.sv tdl_clock_gate.sv tdl_config_core.sv tdl_sequencer.sv tdl_sequencer_mutant.sv sequencer_unit.sv sequencer_unit_mutant.sv --top sequencer_unit --top sequencer_unit_mutant
proc
flatten sequencer_unit sequencer_unit_mutant
expose $selection
read_verilog -formal underflow_miter.sv
chparam -set RESET_EDGES $edges underflow_miter
prep -top underflow_miter

[files]
tests/formal/clock_gate_model.v
rtl/tdl_sync.sv
rtl/tdl_clock_gate.sv
rtl/tdl_config_core.sv
rtl/tdl_sequencer.sv
$out/tdl_sequencer_mutant.sv
tests/formal/sequencer_unit.sv
$out/sequencer_unit_mutant.sv
tests/formal/underflow_miter.sv
SBY

sby -f -d $out/proof $out/underflow.sby > $out/sby.log 2>&1
status=$?
tail -3 $out/sby.log
if [ $status -ne 0 ]; then
  fail "the mutant with resets of $edges edges differs from the RTL ($out/sby.log)"
fi
echo "PROOF PASS: an underflow stage without reset changes no output of the sequencer unit in resets of $edges edges"
