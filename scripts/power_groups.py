#!/usr/bin/env python3
# ============================================================================
# power_groups.py    Sign-off power by cell class
# ============================================================================
#
# Run as: python3 scripts/power_groups.py FLOW_FOLDER SIGNOFF_FOLDER

import json
import sys
import tomllib
from pathlib import Path

TOTAL_TOLERANCE = 0.001
POWER_FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")

CLASS_LABELS = {
    "register": "registers",
    "clock_gate": "clock gates",
    "clock_tree": "clock-tree buffers",
    "hold_buffer": "hold buffers",
    "repair_buffer": "repair buffers",
    "logic": "logic",
    "tie": "ties",
    "unclassified": "unclassified",
    "macro": "macros",
    "tap": "tap cells",
    "fill": "fill and decap",
}
STANDARD_CLASSES = ("register", "clock_gate", "clock_tree", "hold_buffer",
                    "repair_buffer", "logic", "tie", "unclassified")

# Sign-off's power groups as the sums of classes that they hold
SIGNOFF_GROUPS = (
    ("clock_power_mw", ("clock_tree", "clock_gate")),
    ("sequential_power_mw", ("register",)),
    ("combinational_power_mw", ("logic", "repair_buffer", "hold_buffer", "tie", "unclassified")),
)


def fail(message):
    print(f"power_groups.py: {message}", file=sys.stderr)
    sys.exit(1)


# The database escapes brackets in names (gen_group\[0\]) and sign-off's
# table does not.
def plain_name(name):
    return name.replace("\\", "")


def read_table(path, header):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with path.open() as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != list(header):
            fail(f"{path}: header {first} is not {list(header)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            name = plain_name(fields[0])
            if name in rows:
                fail(f"{path} line {number}: {fields[0]} appears twice")
            rows[name] = fields[1:]
    if not rows:
        fail(f"{path} has no instances")
    return rows


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if len(sys.argv) != 3:
    print("usage: power_groups.py FLOW_FOLDER SIGNOFF_FOLDER", file=sys.stderr)
    sys.exit(2)
flow_folder = Path(sys.argv[1])
signoff_folder = Path(sys.argv[2])

classes = read_table(flow_folder / "reports" / "cell_classes.tsv", ("instance", "master", "class"))
power = read_table(signoff_folder / "power" / "instances.tsv", ("instance", "cell") + POWER_FIELDS)

report_path = signoff_folder / "report.json"
if not report_path.is_file():
    fail(f"{report_path} is missing")
report = json.loads(report_path.read_text())
figures = report.get("figures", {})

# Sign-off adds power.macro_mw of its configuration to each macro's Liberty
# power in power_mw and macro_power_mw, so the same is added here.
config_path = Path(__file__).resolve().parent.parent / "signoff" / f"{report['name']}.toml"
if not config_path.is_file():
    fail(f"{config_path} is missing")
macro_mw = {}
config_files = [config_path]
while config_files:
    path = config_files.pop(0)
    if not path.is_file():
        fail(f"{path} is missing")
    settings = tomllib.loads(path.read_text())
    macro_mw.update(settings.get("power", {}).get("macro_mw", {}))
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        config_files.append(config_path.parent.parent / name)

# ----------------------------------------------------------------------------
# Join
# ----------------------------------------------------------------------------

problems = []
only_classes = sorted(set(classes) - set(power))
only_power = sorted(set(power) - set(classes))
for names, table in ((only_classes, "the power table"), (only_power, "cell_classes.tsv")):
    if names:
        problems.append(f"{len(names)} instances are missing from {table}, first {names[0]}")

sums = {}
cells = {}
assumed = {}
for name in sorted(set(classes) & set(power)):
    master, cell_class = classes[name]
    cell = power[name][0]
    if cell_class not in CLASS_LABELS:
        fail(f"cell_classes.tsv: {name} has the unknown class {cell_class}")
    if cell != master:
        problems.append(f"{name} is {master} in cell_classes.tsv and {cell} in the power table")
    try:
        values = [float(value) * 1e3 for value in power[name][1:]]
    except ValueError:
        fail(f"power table: {name} has a power that is not a number: {power[name][1:]}")
    total = sums.setdefault(cell_class, [0.0] * len(POWER_FIELDS))
    for index, value in enumerate(values):
        total[index] += value
    cells[cell_class] = cells.get(cell_class, 0) + 1
    if cell_class == "macro":
        if master not in macro_mw:
            problems.append(f"{master} has no power.macro_mw in the sign-off configuration")
        assumed[master] = assumed.get(master, 0) + 1

# ----------------------------------------------------------------------------
# Power by class
# ----------------------------------------------------------------------------

def row(label, count, values):
    columns = "".join(f" {value:10.3f}" for value in values)
    return f"{label:<28} {count:>7}{columns}"


def add(rows):
    return [sum(values) for values in zip(*rows)] if rows else [0.0] * len(POWER_FIELDS)


zero = [0.0] * len(POWER_FIELDS)
print("Power at TT on the sign-off workload by class (mW)")
print()
print(f"{'class':<28} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}")
for cell_class in STANDARD_CLASSES:
    print(row(CLASS_LABELS[cell_class], cells.get(cell_class, 0), sums.get(cell_class, zero)))
standard = add([sums[cell_class] for cell_class in STANDARD_CLASSES if cell_class in sums])
standard_cells = sum(cells.get(cell_class, 0) for cell_class in STANDARD_CLASSES)
print(row("standard cells", standard_cells, standard))

macro_liberty = sums.get("macro", zero)
macro_added = sum(macro_mw.get(master, 0.0) * count for master, count in assumed.items())
macro = macro_liberty[:3] + [macro_liberty[3] + macro_added]
print(row("macros, Liberty", cells.get("macro", 0), macro_liberty))
print(f"{'macros, power.macro_mw':<28} {cells.get('macro', 0):>7} {'':>32} {macro_added:10.3f}")
print(row("macros", cells.get("macro", 0), macro))
physical = add([sums[cell_class] for cell_class in ("tap", "fill") if cell_class in sums])
print(row("taps, fill and decap", cells.get("tap", 0) + cells.get("fill", 0), physical))
total = add([standard, macro, physical])
print(row("total", sum(cells.values()), total))
print()

# ----------------------------------------------------------------------------
# Against sign-off
# ----------------------------------------------------------------------------

own = {
    "power_mw": total[3],
    "internal_power_mw": total[0],
    "switching_power_mw": total[1],
    "leakage_power_mw": total[2],
    "macro_power_mw": macro[3],
}
for figure, group in SIGNOFF_GROUPS:
    own[figure] = sum(sums.get(cell_class, zero)[3] for cell_class in group)

print("Against report.json (mW)")
print()
print(f"{'figure':<28} {'own':>10} {'sign-off':>10} {'difference':>11}")
for figure, value in own.items():
    if figure not in figures:
        fail(f"{report_path} has no figure {figure}")
    reference = float(figures[figure])
    difference = round((value - reference) / reference * 100, 2) + 0.0 if reference else float("nan")
    print(f"{figure:<28} {value:10.3f} {reference:10.3f} {difference:10.2f}%")
print()

reference_total = float(figures["power_mw"])
if abs(total[3] - reference_total) > TOTAL_TOLERANCE * reference_total:
    problems.append(f"total {total[3]:.3f} mW is more than {TOTAL_TOLERANCE:.1%} from power_mw {reference_total:.3f} mW")

for problem in problems:
    print(f"power_groups.py: {problem}", file=sys.stderr)
if problems:
    sys.exit(1)
print(f"power_groups.py: {len(power)} instances joined, total within {TOTAL_TOLERANCE:.1%} of power_mw")
