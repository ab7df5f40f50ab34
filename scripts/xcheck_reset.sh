#!/bin/sh
# ============================================================================
# xcheck_reset.sh    Four-state reset simulation of the RTL
# ============================================================================
#
# Run as: sh scripts/xcheck_reset.sh [FILE.sv ...]
# Each FILE replaces the RTL file of the same name (tests/cases/xcheck_bad.sh).

build=${BUILD:-build/flow}
out=$build/xcheck
mkdir -p $out
export TMPDIR=/tmp

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the file list of design.json"
for replacement in "$@"; do
  test -f "$replacement" || fail "$replacement is missing"
  name=$(basename "$replacement")
  case " $files " in
    *"/$name "*) files=$(echo " $files " | sed "s# [^ ]*/$name # $replacement #") ;;
    *) fail "no RTL file is named $name" ;;
  esac
done

# The kit's SRAM model ORs a written word into the old one, and Icarus
# cannot read its specify block, which holds no function.
model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' $model > $out/fakeram_256x128.v
grep -q 'mem\[addr_in\] <= wd_in;' $out/fakeram_256x128.v || fail "the write of $model was not corrected"

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Icarus cannot index the packed group arrays of the phase tracker, so the
# design is elaborated by read_slang and written as flat Verilog. An if
# becomes a multiplexer there, which passes an unknown select on as X, so
# the check is never less strict than the RTL.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
yosys -q -l $out/elaborate.log -p "
  read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $lib/fakeram_256x128.lib
  read_slang $files --top canoas_tdl
  hierarchy -top canoas_tdl
  write_verilog -noattr $out/canoas_tdl.v" > /dev/null 2>&1 ||
  fail "elaboration stopped ($out/elaborate.log)"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o $out/xcheck.vvp -s xcheck_tb \
  $out/canoas_tdl.v $out/fakeram_256x128.v tests/xcheck_tb.sv > $out/compile.log 2>&1 ||
  fail "compilation stopped ($out/compile.log)"
timeout 600 vvp -n $out/xcheck.vvp > $out/simulate.log 2>&1 ||
  fail "the simulation stopped ($out/simulate.log)"

grep -v '^VCD\|\$finish' $out/simulate.log
verdict=$(grep '^XCHECK ' $out/simulate.log | tail -1)
test -n "$verdict" || fail "the simulation gave no verdict ($out/simulate.log)"
case "$verdict" in
  "XCHECK PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
