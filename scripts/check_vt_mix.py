#!/usr/bin/env python3
# ============================================================================
# check_vt_mix.py    SLVT share of the standard cells
# ============================================================================
#
# Run as: python3 scripts/check_vt_mix.py NETLIST.v
#     or: openroad -python -exit scripts/check_vt_mix.py DB.odb

import os
import re
import sys

SLVT_LIMIT = 0.35

# Taps, fill and decap carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def finish(status):
    # os._exit skips the clean-up in which odb's swig wrappers warn
    sys.stdout.flush()
    os._exit(status)


# ----------------------------------------------------------------------------
# Cell masters of every instance
# ----------------------------------------------------------------------------

if len(sys.argv) != 2:
    print("usage: check_vt_mix.py NETLIST.v | DB.odb")
    finish(2)
source = sys.argv[1]

masters = []
macros = []
if source.endswith(".odb"):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, source) is None:
        print(f"check_vt_mix: FAIL, cannot read {source}")
        finish(1)
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        (macros if master.isBlock() else masters).append(master.getName())
else:
    try:
        text = open(source).read()
    except OSError as error:
        print(f"check_vt_mix: FAIL, {error}")
        finish(1)
    module_names = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for cell, _ in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign") or cell in module_names:
            continue
        (macros if cell.startswith("fakeram") else masters).append(cell)

# ----------------------------------------------------------------------------
# Mix by flavour
# ----------------------------------------------------------------------------

counts = {}
unknown = []
physical = 0
for name in masters:
    if PHYSICAL.match(name):
        physical += 1
        continue
    match = CELL.match(name)
    if match is None:
        unknown.append(name)
        continue
    flavour = FLAVOURS[match.group(2)]
    counts[flavour] = counts.get(flavour, 0) + 1

total = sum(counts.values())
print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
for flavour in ("LVT", "SLVT", "RVT"):
    count = counts.get(flavour, 0)
    print(f"{flavour:<8} {count:>8} {100 * count / total if total else 0:>6.2f}%")
print(f"{'total':<8} {total:>8}   ({physical} taps, fill and decap and {len(macros)} macros not counted)")

if unknown:
    print(f"check_vt_mix: FAIL, {len(unknown)} cells of no known flavour, such as {' '.join(sorted(set(unknown))[:3])}")
    finish(1)
if total == 0:
    print(f"check_vt_mix: FAIL, no standard cells in {source}")
    finish(1)
share = counts.get("SLVT", 0) / total
if share > SLVT_LIMIT:
    print(f"check_vt_mix: FAIL, SLVT {100 * share:.2f}% of {total} cells, limit {100 * SLVT_LIMIT:.0f}%")
    finish(1)
print(f"check_vt_mix: PASS, SLVT {100 * share:.2f}% of {total} cells, limit {100 * SLVT_LIMIT:.0f}%")
finish(0)
