#!/bin/sh
# ============================================================================
# eco_bench_base.sh    One-group underflow case against the base design
# ============================================================================
#
# Run as: sh tests/cases/eco_bench_base.sh [NETLIST]
# Without NETLIST the base RTL of the checkout is simulated.

build=${BUILD:-build/flow}
out=$build/eco-bench
netlist=${1:-}
export TMPDIR=/tmp

fail() {
  echo "ECO BENCH FAIL: $1"
  exit 1
}

test -z "$netlist" || test -s "$netlist" || fail "$netlist is missing"
rm -rf $out
mkdir -p $out

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

sh eco/apply.sh $out/src > $out/apply.log 2>&1 || fail "the patches do not apply ($out/apply.log)"
bench=$out/src/tb/canoas_tdl_tb.sv
grep -q '"one_group_underflow"' $bench || fail "the patched bench has no one_group_underflow case"

rtl_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1
}
base_rtl=$(rtl_files design.json) || fail "design.json cannot be read"
patched_rtl=$(rtl_files $out/src/design.json) || fail "$out/src/design.json cannot be read"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') ||
  fail "no clock period in design.json"

# ----------------------------------------------------------------------------
# Macro and clock gate models
# ----------------------------------------------------------------------------

# The kit's SRAM model ORs a written word into the old one.
model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $model > $out/fakeram_256x128.v
grep -q 'mem\[addr_in\] <= wd_in;' $out/fakeram_256x128.v || fail "the write of $model was not corrected"

# Liberty gives the clock gate as a state table, which Yosys does not read,
# so its latch is written here for every size that is used.
icg_model() {
  cat <<EOF
module $1 (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
}
icg_model ICGx1_ASAP7_75t_L > $out/clock_gates.v

# ----------------------------------------------------------------------------
# Cell models of the netlist
# ----------------------------------------------------------------------------

# Functions come from the typical Liberty of each Vt. Filler, decap and tap
# cells have no logic pins and get empty modules.
if [ -n "$netlist" ]; then
  libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_*.lib* | grep -v 'SRAM\|FAKE')
  test -n "$libs" || fail "no Liberty files in $FLOW_HOME/platforms/asap7/lib/NLDM"
  reads=""
  for lib in $libs; do
    reads="$reads read_liberty -ignore_miss_func $lib;"
  done
  yosys -q -p "$reads write_verilog -noattr $out/cells.v" > $out/cells.log 2>&1 ||
    fail "Yosys could not read the Liberty files ($out/cells.log)"

  for cell in $(grep -o '^ *[A-Za-z0-9]*_ASAP7_75t_[A-Z]* ' $netlist | sort -u); do
    grep -q "^module $cell(" $out/cells.v && continue
    grep -q "^module $cell " $out/clock_gates.v && continue
    case $cell in
      ICGx*)                  icg_model $cell >> $out/clock_gates.v ;;
      DECAP*|FILLER*|TAPCELL*) echo "module $cell (); endmodule" >> $out/clock_gates.v ;;
      *)                      fail "no model of $cell" ;;
    esac
  done
  design="$out/cells.v $out/fakeram_256x128.v $out/clock_gates.v $netlist"
  design_name="netlist $netlist"
else
  design="$out/fakeram_256x128.v $out/clock_gates.v $base_rtl"
  design_name="base RTL"
fi

# ----------------------------------------------------------------------------
# Bench builds and runs
# ----------------------------------------------------------------------------

simulate() {
  name=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j 4 --top-module canoas_tdl_tb \
    --Mdir $out/$name -o bench "$@" $bench > $out/$name.build.log 2>&1 ||
    fail "the bench does not build on the $name design ($out/$name.build.log)"
  timeout 600 $out/$name/bench +verilator+seed+1 +test=one_group_underflow +period_ns=$period \
    > $out/$name.log 2>&1
  echo $? > $out/$name.status
}

simulate patched $out/fakeram_256x128.v $out/clock_gates.v $patched_rtl
simulate base $design

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# The patched RTL must pass the case, and the base design must fail on an
# entry row of the case with a missing row, where it exposes the columns of
# the groups that found their rows.
test "$(cat $out/patched.status)" = 0 || fail "the patched RTL run stopped with status $(cat $out/patched.status) ($out/patched.log)"
grep '^BENCH FAIL' $out/patched.log && fail "the patched RTL fails the case ($out/patched.log)"
last=$(grep '^BENCH ' $out/patched.log | tail -1)
test "$last" = "BENCH PASS" || fail "the patched RTL run gave no BENCH PASS ($out/patched.log)"
echo "patched RTL: $last"
grep 'segments with underflow in group' $out/patched.log

test "$(cat $out/base.status)" = 0 || fail "the $design_name run stopped with status $(cat $out/base.status) ($out/base.log)"
verdicts=$(grep -c '^BENCH ' $out/base.log)
last=$(grep '^BENCH ' $out/base.log | tail -1)
test "$verdicts" = 1 || fail "the $design_name run gave $verdicts verdicts ($out/base.log)"
case "$last" in
  "BENCH PASS"*)
    fail "the $design_name passes the one-group underflow case" ;;
  "BENCH FAIL one_group_underflow: "*"with underflow in group "*", expected 0 in all 128 columns"*"in the one-group underflow of group "*)
    ;;
  *)
    fail "the $design_name fails elsewhere: $last" ;;
esac
echo "$design_name: $last"
echo "ECO BENCH PASS: the $design_name fails the one-group underflow case and the patched RTL passes it"
