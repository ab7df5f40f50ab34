#!/bin/sh
# ============================================================================
# eco_mutants.sh    Mutants of the release 1.4 row blanking
# ============================================================================
#
# Run as: sh tests/cases/eco_mutants.sh [PLUSARGS ...]
# Each argument is one bench run. Without any, the runs of the patched
# design.json are used.

build=${BUILD:-build/flow}
out=$build/eco-mutants
export TMPDIR=/tmp

fail() {
  echo "ECO MUTANTS FAIL: $1"
  exit 1
}

rm -rf $out
mkdir -p $out

# ----------------------------------------------------------------------------
# Patched copy and runs
# ----------------------------------------------------------------------------

sh eco/apply.sh $out/src > $out/apply.log 2>&1 || fail "the patches do not apply ($out/apply.log)"

if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > $out/runs.txt
else
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    $out/src/design.json > $out/runs.txt || fail "no bench runs in $out/src/design.json"
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $out/src/design.json) ||
  fail "no clock period in $out/src/design.json"

# ----------------------------------------------------------------------------
# Macro and clock gate models
# ----------------------------------------------------------------------------

# The kit's SRAM model ORs a written word into the old one.
model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $model > $out/fakeram_256x128.v
grep -q 'mem\[addr_in\] <= wd_in;' $out/fakeram_256x128.v || fail "the write of $model was not corrected"

cat > $out/clock_gate.v <<'EOF'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Name, file, original text and mutated text, separated by @. Each
# original must occur exactly once in the patched file.
blank="blank_product <= blank | row_underflow;"
found=".row_underflow     (|group_underflow),"
top=rtl/canoas_tdl.sv
group=rtl/tdl_column_group.sv
cat > $out/mutants.txt <<EOF
row_underflow_dropped@$group@$blank@blank_product <= blank;
blank_dropped@$group@$blank@blank_product <= row_underflow;
and_for_or@$group@$blank@blank_product <= blank & row_underflow;
xor_for_or@$group@$blank@blank_product <= blank ^ row_underflow;
row_underflow_inverted@$group@$blank@blank_product <= blank | ~row_underflow;
blank_inverted@$group@$blank@blank_product <= ~blank | row_underflow;
and_reduction@$top@$found@.row_underflow     (&group_underflow),
or_inverted@$top@$found@.row_underflow     (~|group_underflow),
own_group_only@$top@$found@.row_underflow     (group_underflow[group]),
group_0_term_dropped@$top@$found@.row_underflow     (|(group_underflow & 4'b1110)),
group_1_term_dropped@$top@$found@.row_underflow     (|(group_underflow & 4'b1101)),
group_2_term_dropped@$top@$found@.row_underflow     (|(group_underflow & 4'b1011)),
group_3_term_dropped@$top@$found@.row_underflow     (|(group_underflow & 4'b0111)),
group_0_stuck_0@$top@$found@.row_underflow     ((group == 0) ? 1'b0 : |group_underflow),
group_1_stuck_0@$top@$found@.row_underflow     ((group == 1) ? 1'b0 : |group_underflow),
group_2_stuck_0@$top@$found@.row_underflow     ((group == 2) ? 1'b0 : |group_underflow),
group_3_stuck_0@$top@$found@.row_underflow     ((group == 3) ? 1'b0 : |group_underflow),
group_0_stuck_1@$top@$found@.row_underflow     ((group == 0) ? 1'b1 : |group_underflow),
group_1_stuck_1@$top@$found@.row_underflow     ((group == 1) ? 1'b1 : |group_underflow),
group_2_stuck_1@$top@$found@.row_underflow     ((group == 2) ? 1'b1 : |group_underflow),
group_3_stuck_1@$top@$found@.row_underflow     ((group == 3) ? 1'b1 : |group_underflow),
EOF

# ----------------------------------------------------------------------------
# Build and runs of one design
# ----------------------------------------------------------------------------

# The RTL files are those of the patched design.json, taken from folder $2.
# The first failing run goes to $out/NAME.caught, which stays empty when
# every run passes. A run that stops, hangs or ends without BENCH PASS fails.
check_design() {
  name=$1
  rtl=$(python3 -c '
import json, os, sys
design = json.load(open(os.path.join(sys.argv[1], "design.json")))
for path in design["files"]:
    print(os.path.join(sys.argv[2], os.path.relpath(path, sys.argv[1])))' $out/src $2) ||
    fail "$out/src/design.json cannot be read"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j 4 --top-module canoas_tdl_tb \
    --Mdir $out/$name -o bench $out/fakeram_256x128.v $out/clock_gate.v $rtl $out/src/tb/canoas_tdl_tb.sv \
    < /dev/null > $out/$name.build.log 2>&1 || fail "$name does not build ($out/$name.build.log)"

  : > $out/$name.caught
  while read -r run; do
    log=$out/$name.$(echo "$run" | tr -c 'A-Za-z0-9=_\n' '_').log
    timeout 300 $out/$name/bench +verilator+seed+1 $run +period_ns=$period < /dev/null > $log 2>&1
    status=$?
    last=$(grep '^BENCH ' $log | tail -1)
    if [ $status != 0 ] || grep -q '^BENCH FAIL' $log || [ "$last" != "BENCH PASS" ]; then
      verdict=$(grep -m1 '^BENCH FAIL' $log)
      echo "$run: status $status, ${verdict:-no BENCH PASS}" > $out/$name.caught
      break
    fi
  done < $out/runs.txt
  rm -rf $out/$name
}

check_design reference $out/src
test -s $out/reference.caught && fail "the patched design fails with no mutant: $(cat $out/reference.caught)"
echo "no mutant: every run of $out/runs.txt passes"

survivors=0
count=0
while IFS='@' read -r name file original mutated; do
  rm -rf $out/mutant
  cp -r $out/src $out/mutant
  python3 - $out/mutant/$file "$original" "$mutated" <<'PYTHON' || fail "mutant $name not applied to $file"
import sys
path, original, mutated = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, mutated))
PYTHON

  check_design $name $out/mutant
  count=$((count + 1))
  if [ -s $out/$name.caught ]; then
    printf '%-24s caught    %s\n' $name "$(cut -c1-150 $out/$name.caught)"
  else
    printf '%-24s SURVIVED\n' $name
    survivors=$((survivors + 1))
  fi
done < $out/mutants.txt

test $count -gt 0 || fail "no mutant was run"
test $survivors = 0 || fail "$survivors of $count mutants survive"
echo "ECO MUTANTS PASS: $count of $count mutants caught"
