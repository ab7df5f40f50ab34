#!/bin/sh
# ============================================================================
# apply.sh    Patched copy of the sources for the release 1.4 ECO
# ============================================================================
#
# Usage: sh eco/apply.sh OUT
# Copies the base sources into OUT, applies every patch of eco/ in name
# order, and writes OUT/design.json with its paths under OUT.

set -eu
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$root/tb" "$root/model" "$root/doc" "$root/tests" "$root/design.json" "$out/"

for patch in "$root"/eco/*.patch; do
  patch -s -p1 -d "$out" --no-backup-if-mismatch < "$patch"
done

python3 - "$out" <<'PYTHON'
import json, os, sys
out = sys.argv[1]
rel = os.path.relpath(out, os.getcwd())
path = os.path.join(out, "design.json")
design = json.load(open(path))
under = lambda name: os.path.join(rel, name)
design["files"] = [under(name) for name in design["files"]]
design["bench"]["files"] = [under(name) for name in design["bench"]["files"]]
design["spec"] = under(design["spec"])
design["model"] = under(design["model"])
json.dump(design, open(path, "w"), indent=2)
PYTHON
