#!/bin/sh
# ============================================================================
# scan_chain_bad.sh    The scan shift simulation must fail on a broken link
# ============================================================================

build=${BUILD:-build/flow}
case_dir=$build/scan_chain_bad
chains=$build/reports/scan_chains.txt
mkdir -p $case_dir

echo "read_db $build/4_place.odb
write_verilog $case_dir/4_place.v" > $case_dir/write_netlist.tcl
if ! openroad -exit -no_init -threads 1 $case_dir/write_netlist.tcl > $case_dir/write_netlist.log 2>&1; then
  echo "scan_chain_bad: cannot write the placed netlist ($case_dir/write_netlist.log)"
  exit 1
fi

# SI of the 200th flop of chain 6 is tied low in a copy of the netlist
python3 - $chains $case_dir/4_place.v $case_dir/broken.v <<'EOF' || exit 1
import re
import sys

chains, netlist, broken = sys.argv[1:]
members = open(chains).read().split("\nchain 6 ")[1].splitlines()[1:]
flop = members[199]
text = open(netlist).read()
pattern = re.compile(r"(\\" + re.escape(flop) + r" \s*\((?:[^;]*?))\.SI\([^)]*\)", re.S)
text, count = pattern.subn(r"\1.SI(1'b0)", text)
if count != 1:
    sys.exit(f"scan_chain_bad: SI of {flop} not found in {netlist}")
open(broken, "w").write(text)
print(f"scan_chain_bad: SI of {flop} tied low")
EOF

report=$(python3 scripts/scan_shift_sim.py --netlist $case_dir/broken.v --chains $chains --out $case_dir)
status=$?
echo "$report"
if [ $status -eq 0 ]; then
  echo "scan_chain_bad: the simulation passed a broken chain"
  exit 1
fi
if ! echo "$report" | grep -q "^chain  6 .* FAIL"; then
  echo "scan_chain_bad: chain 6 was not reported as failing"
  exit 1
fi
if [ $(echo "$report" | grep -c "^chain .* pass") -ne 15 ]; then
  echo "scan_chain_bad: the other 15 chains did not pass"
  exit 1
fi
echo "scan_chain_bad: the simulation failed on chain 6 alone, as it must"
