#!/bin/sh
# ============================================================================
# eco_diff_bad.sh    The ECO stage must stop on a change that misses a group
# ============================================================================

set -e
build=${BUILD:-build/flow}
eco=${ECO_BUILD:-build/eco}
out=$build/eco-diff-bad
rm -rf $out
mkdir -p $out/reports
cp -a $eco/tech $out/tech

# The change script without group 3 in its edit loop
awk '/^foreach group \{0 1 2 3\} \{$/ && ++seen == 2 { sub(/0 1 2 3/, "0 1 2") } { print }' eco/blank_row.tcl > $out/blank_row.tcl
grep -q '^foreach group {0 1 2} {' $out/blank_row.tcl || { echo "eco_diff_bad: the change script was not cut"; exit 1; }

if ECO_BUILD=$out ECO_SCRIPT=$out/blank_row.tcl ECO_DIFF_REPORT=$eco/reports/eco_diff.txt \
   openroad -exit -no_init -threads 2 flow/scripts/eco_spare.tcl > $out/eco_spare.log 2>&1; then
  echo "eco_diff_bad: the ECO stage accepted a change without group 3 ($out/eco_spare.log)"
  exit 1
fi
if ! grep -q 'the patch changes .*gen_group\[3\].u_group.blank_product.*the change script names' $out/eco_spare.log; then
  echo "eco_diff_bad: the ECO stage stopped for another reason ($out/eco_spare.log)"
  exit 1
fi
echo "eco_diff_bad: the ECO stage stopped on the missing group, as it must"
