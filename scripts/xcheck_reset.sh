#!/bin/sh
# ============================================================================
# xcheck_reset.sh    Four-state reset simulation of the synthesized netlist
# ============================================================================
#
# Run as: sh scripts/xcheck_reset.sh [NETLIST], by default $BUILD/1_synth.v

build=${BUILD:-build/flow}
netlist=${1:-$build/1_synth.v}
out=$build/xcheck
mkdir -p $out
export TMPDIR=/tmp

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

test -s "$netlist" || fail "$netlist is missing (make synth)"

# ----------------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------------

# The kit models the RVT cells, and the netlist uses the LVT cells of the
# same functions. Icarus leaves the delayed pins of the timing checks
# undriven, so the specify blocks are removed and each delayed pin is
# driven by the pin itself.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
ls $cells/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $cells"
for model in $cells/asap7sc7p5t_*_RVT_*.v; do
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
      -e '/^\s*specify/,/^\s*endspecify/d' \
      -e '/^\s*wire delayed_/s/delayed_\([A-Za-z0-9]*\)\([,;]\)/delayed_\1 = \1\2/g' $model
done > $out/cells.v
grep -q '^module DFFHQNx1_ASAP7_75t_L ' $out/cells.v || fail "the flip-flop model was not renamed"

for cell in $(grep -o '^ *[A-Za-z0-9]*_ASAP7_75t_[A-Z]* ' $netlist | sort -u); do
  grep -q "^module $cell " $out/cells.v || fail "no model of $cell"
done

# The kit's SRAM model ORs a written word into the old one, and Icarus
# cannot read its specify block, which holds no function.
model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' $model > $out/fakeram_256x128.v
grep -q 'mem\[addr_in\] <= wd_in;' $out/fakeram_256x128.v || fail "the write of $model was not corrected"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o $out/xcheck.vvp -s xcheck_tb \
  $out/cells.v $out/fakeram_256x128.v $netlist tests/xcheck_tb.sv > $out/compile.log 2>&1 ||
  fail "compilation stopped ($out/compile.log)"
timeout 900 vvp -n $out/xcheck.vvp > $out/simulate.log 2>&1 ||
  fail "the simulation stopped ($out/simulate.log)"

grep -v '^VCD\|\$finish' $out/simulate.log
verdict=$(grep '^XCHECK ' $out/simulate.log | tail -1)
test -n "$verdict" || fail "the simulation gave no verdict ($out/simulate.log)"
case "$verdict" in
  "XCHECK PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
