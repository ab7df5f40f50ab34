#!/bin/sh
# ============================================================================
# xcheck_bad.sh    The reset X-check must fail without the refused reset
# ============================================================================

build=${BUILD:-build/flow}
case_dir=$build/xcheck_bad
mkdir -p $case_dir

# A copy of the ring in which the ring reset no longer clears the refused
# flag, which reaches ring_out as the fifth status bit after a capture
sed "/refused *<= 1'b0;/d" rtl/tdl_config_ring.sv > $case_dir/tdl_config_ring.sv
if cmp -s rtl/tdl_config_ring.sv $case_dir/tdl_config_ring.sv; then
  echo "xcheck_bad: the reset of refused was not found in rtl/tdl_config_ring.sv"
  exit 1
fi

# The flow's own synthesis of the design with that copy
python3 - $case_dir <<'EOF' || exit 1
import json, sys
case_dir = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{case_dir}/tdl_config_ring.sv" if f.endswith("/tdl_config_ring.sv") else f
                   for f in design["files"]]
json.dump(design, open(f"{case_dir}/design.json", "w"), indent=2)
EOF
if ! make --no-print-directory synth BUILD=$case_dir DESIGN_JSON=$case_dir/design.json > $case_dir/make.log 2>&1; then
  echo "xcheck_bad: synthesis of the changed ring stopped ($case_dir/make.log)"
  exit 1
fi

report=$(BUILD=$case_dir sh scripts/xcheck_reset.sh)
status=$?
echo "$report"
if [ $status -eq 0 ]; then
  echo "xcheck_bad: the check passed a ring without the reset of refused"
  exit 1
fi
if ! echo "$report" | grep -q "ring_out, status bit 4, is x"; then
  echo "xcheck_bad: the check failed without naming ring_out"
  exit 1
fi
echo "xcheck_bad: the check failed on the unknown refused flag, as it must"
