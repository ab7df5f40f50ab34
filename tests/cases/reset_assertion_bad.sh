#!/bin/sh
# ============================================================================
# reset_assertion_bad.sh    The reset assertion check must fail on the old ring
# ============================================================================

build=${BUILD:-build/flow}
case_dir=$build/reset_assertion_bad
mkdir -p $case_dir

# A copy of the top in which the ring takes the port gate of its
# synchronizer, which falls at once with ring_rst_n as the ring reset of
# release 1.4 did
python3 - $case_dir <<'EOF' || exit 1
import json, re, sys
case_dir = sys.argv[1]
top = open("rtl/canoas_tdl.sv").read()
changes = [
    (r"(\n( *)logic( +)ring_reset_n;)", r"\1\n\2logic\3ring_port_gate_n;"),
    (r"(tdl_reset_sync u_ring_reset \([^;]*?\.port_gate_n *\()\)", r"\1ring_port_gate_n)"),
    (r"(tdl_config_ring u_ring \([^;]*?\.reset_n *\()ring_reset_n\)", r"\1ring_port_gate_n)"),
]
for pattern, replacement in changes:
    top, count = re.subn(pattern, replacement, top, flags=re.S)
    if count != 1:
        sys.exit(f"reset_assertion_bad: {pattern} matches {count} times in rtl/canoas_tdl.sv")
open(f"{case_dir}/canoas_tdl.sv", "w").write(top)

design = json.load(open("design.json"))
design["files"] = [f"{case_dir}/canoas_tdl.sv" if f.endswith("/canoas_tdl.sv") else f
                   for f in design["files"]]
json.dump(design, open(f"{case_dir}/design.json", "w"), indent=2)
EOF

# The flow's own synthesis of the design with that copy
if ! make --no-print-directory synth BUILD=$case_dir DESIGN_JSON=$case_dir/design.json > $case_dir/make.log 2>&1; then
  echo "reset_assertion_bad: synthesis of the changed top stopped ($case_dir/make.log)"
  exit 1
fi

report=$(python3 scripts/check_reset_assertion.py $case_dir/1_synth.v --design $case_dir/design.json)
status=$?
echo "$report"
if [ $status -eq 0 ]; then
  echo "reset_assertion_bad: the check passed a ring reset that is asserted at once"
  exit 1
fi
if ! echo "$report" | grep -q "^ring_rst_n  *u_ring\.u_hold_gate\.gate  *ENA .* no$"; then
  echo "reset_assertion_bad: the check failed without naming the enable of u_ring.u_hold_gate"
  exit 1
fi
echo "reset_assertion_bad: the check failed on the hold gate of the ring, as it must"
