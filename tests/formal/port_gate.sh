#!/bin/sh
# ============================================================================
# port_gate.sh    Proof that a port-gate stage without reset is unseen
# ============================================================================
#
# Run as: sh tests/formal/port_gate.sh [CYCLES], where CYCLES is the least
# number of clk cycles for which rst_n is held low (4 by default).

build=${BUILD:-build/flow}
cycles=${1:-4}
out=$build/formal/port_gate_$cycles
rm -rf $out
mkdir -p $out

fail() {
  echo "PROOF FAIL: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Changed copies of the synchronizer and of the unit
# ----------------------------------------------------------------------------

# gate_stage leaves the block with the asynchronous clear for a register of
# its own, so it loads 1 at every edge and is never cleared.
perl -0pe "s/^module tdl_reset_sync \(/module tdl_reset_sync_mutant (/m;
           s/\n      gate_stage  <= 1'b0;//;
           s/\n      gate_stage  <= 1'b1;//;
           s/^endmodule/  always_ff \@(posedge clk) begin\n    gate_stage <= 1'b1;\n  end\n\nendmodule/m" \
  rtl/tdl_reset_sync.sv > $out/tdl_reset_sync_mutant.sv
grep -q "^module tdl_reset_sync_mutant (" $out/tdl_reset_sync_mutant.sv ||
  fail "the module line was not found in rtl/tdl_reset_sync.sv"
test "$(grep -c 'gate_stage *<=' $out/tdl_reset_sync_mutant.sv)" -eq 1 ||
  fail "the two assignments of gate_stage were not found in rtl/tdl_reset_sync.sv"
grep -B1 "gate_stage <= 1'b1;" $out/tdl_reset_sync_mutant.sv | grep -q "^  always_ff @(posedge clk) begin" ||
  fail "the register without reset was not formed"

sed -e 's/^module port_gate_unit (/module port_gate_unit_mutant (/' \
    -e 's/^  tdl_reset_sync u_core_reset/  tdl_reset_sync_mutant u_core_reset/' \
    tests/formal/port_gate_unit.sv > $out/port_gate_unit_mutant.sv
grep -q '^  tdl_reset_sync_mutant u_core_reset' $out/port_gate_unit_mutant.sv ||
  fail "the synchronizer instance was not found in tests/formal/port_gate_unit.sv"

# The entry-row port registers are taken from the top level as they stand.
sed -n '/^  \/\/ Entry-row port$/,/^  assign entry_valid = /p' rtl/canoas_tdl.sv |
  sed -n '/^  always_ff/,$p' > $out/entry_port.svh
for statement in \
  'entry_row     <= entry_bits & {128{core_port_gate_n}};' \
  'entry_segment <= load_segment & {4{entry_load & core_port_gate_n}};' \
  'entry_valid_register <= entry_load;' \
  'assign entry_valid = entry_valid_register & core_port_gate_n;'; do
  grep -qF "$statement" $out/entry_port.svh ||
    fail "'$statement' was not found in the entry-row port of rtl/canoas_tdl.sv"
done

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

registers=$(grep -o '\.\\[^ ]*' tests/formal/port_gate_miter.sv | sed 's/^\.\\//' | sort -u)
test -n "$registers" || fail "no exposed registers in tests/formal/port_gate_miter.sv"
selection=""
for unit in port_gate_unit port_gate_unit_mutant; do
  for register in $registers; do
    selection="$selection $unit/w:$register"
  done
done

cat > $out/port_gate.sby <<SBY
[options]
mode prove
depth ${DEPTH:-12}
multiclock on

[engines]
smtbmc yices

[script]
read_verilog clock_gate_model.v
read_slang --ignore-assertions tdl_clock_gate.sv tdl_reset_sync.sv tdl_reset_sync_mutant.sv tdl_row_assembler.sv tdl_sequencer.sv tdl_dose_mapper.sv port_gate_unit.sv port_gate_unit_mutant.sv --top port_gate_unit --top port_gate_unit_mutant --top tdl_sequencer --top tdl_dose_mapper
proc
flatten port_gate_unit port_gate_unit_mutant
expose $selection
read_verilog -formal port_gate_miter.sv
chparam -set RESET_CYCLES $cycles port_gate_miter
prep -flatten -top port_gate_miter

[files]
tests/formal/clock_gate_model.v
rtl/tdl_clock_gate.sv
rtl/tdl_reset_sync.sv
$out/tdl_reset_sync_mutant.sv
rtl/tdl_row_assembler.sv
rtl/tdl_sequencer.sv
rtl/tdl_dose_mapper.sv
tests/formal/port_gate_unit.sv
$out/port_gate_unit_mutant.sv
$out/entry_port.svh
tests/formal/port_gate_miter.sv
SBY

sby -f -d $out/proof $out/port_gate.sby > $out/sby.log 2>&1
status=$?
tail -3 $out/sby.log
if [ $status -ne 0 ]; then
  fail "the mutant with resets of $cycles cycles differs from the RTL ($out/sby.log)"
fi
echo "PROOF PASS: a port-gate stage without reset changes no port of the unit in resets of $cycles cycles"
