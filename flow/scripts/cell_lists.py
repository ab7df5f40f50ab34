#!/usr/bin/env python3
# ============================================================================
# cell_lists.py    Cell lists for synthesis and OpenROAD from Liberty
# ============================================================================

import os
import re
import sys
from pathlib import Path


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"cell_lists.py: {name} is not set (flow/config.mk exports it)")
    return value


def blocks(text, keyword):
    """Yield (name, body) for each top-level group of one kind."""
    for match in re.finditer(rf"^\s*{keyword}\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{{", text, re.M):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                sys.exit(f"cell_lists.py: unbalanced braces after {keyword} {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


class Cell:
    def __init__(self, name, body, vt):
        self.name = name
        self.vt = vt
        self.area = float(re.search(r"^\s*area\s*:\s*([\d.]+)", body, re.M).group(1))
        self.inputs = []
        self.outputs = {}
        for pin, pin_body in blocks(body, "pin"):
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                self.outputs[pin] = function.group(1).strip() if function else None
        self.flop = re.search(r"^\s*ff\s*\(", body, re.M) is not None
        self.latch = re.search(r"^\s*latch\s*\(", body, re.M) is not None
        self.gate = "clock_gating_integrated_cell" in body
        drive = re.search(r"x(\d+(?:p\d+)?)[a-zA-Z]*_ASAP7", name)
        self.drive = float(drive.group(1).replace("p", ".")) if drive else 0.0

    def function(self):
        if len(self.outputs) == 1:
            return next(iter(self.outputs.values()))
        return None

    def is_buffer(self):
        return len(self.inputs) == 1 and self.function() == self.inputs[0]

    def is_inverter(self):
        return len(self.inputs) == 1 and self.function() in (f"!{self.inputs[0]}", f"(!{self.inputs[0]})")


# ----------------------------------------------------------------------------
# Cells of the slow corner, by flavour
# ----------------------------------------------------------------------------

out = Path(sys.argv[1]) if len(sys.argv) == 2 else sys.exit("usage: cell_lists.py TECH_DIR")
primary = setting("TECH_VT_PRIMARY")
repair = setting("TECH_VT_REPAIR")
hold = setting("TECH_VT_HOLD")
corner = setting("TECH_CORNERS").split()[0]

cells = {}
for vt in (primary, repair, hold):
    for path in sorted((out / "lib" / corner).glob(f"*_{vt}_{corner}_*.lib")):
        for name, body in blocks(path.read_text(), "cell"):
            cells[name] = Cell(name, body, vt)
if not cells:
    sys.exit(f"cell_lists.py: no Liberty under {out / 'lib' / corner}")


def of(vt):
    return sorted((cell for cell in cells.values() if cell.vt == vt), key=lambda cell: cell.name)


# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# A plain flop has a twin when a scan flop of the same edge, drive and
# flavour exists. The kit's scan flops have only QN, so a flop with Q has none.
twins = {}
for cell in cells.values():
    match = re.fullmatch(r"DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)", cell.name)
    if match:
        twin = f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"
        if twin in cells:
            twins[cell.name] = twin

flops_without_twin = [cell.name for cell in cells.values()
                      if cell.flop and "SI" not in cell.inputs and cell.name not in twins]


# ----------------------------------------------------------------------------
# Don't-use
# ----------------------------------------------------------------------------

# The smallest drives (xp and x1p) are barred, as the kit's flow does, to
# keep pin density down.
small = [cell.name for cell in cells.values() if re.search(r"x1p|xp", cell.name)]

dont_use = set(small) | set(flops_without_twin)

# Hold buffers are the only use of the hold flavour, so every cell of it
# stays barred until hold repair lifts the bar on the hold list.
dont_use |= {cell.name for cell in of(hold)}

# Synthesis maps to the primary flavour only and leaves scan flops and clock
# gates to the scan and clock scripts.
dont_use_synth = set(small) | set(flops_without_twin)
dont_use_synth |= {cell.name for cell in cells.values() if cell.gate or "SI" in cell.inputs}


# ----------------------------------------------------------------------------
# Clock tree, hold, tie
# ----------------------------------------------------------------------------

clock_buffers = [cell.name for cell in of(primary) if cell.is_buffer()
                 and cell.drive >= 4 and cell.name not in dont_use]
clock_inverters = [cell.name for cell in of(primary) if cell.is_inverter()
                   and cell.name.startswith("CKINV") and cell.name not in dont_use]

hold_buffers = [cell.name for cell in of(hold) if cell.is_buffer()
                and (cell.name.startswith("HB") or cell.drive <= 4)]

tie_high = [cell for cell in of(primary) if not cell.inputs and cell.function() == "1"]
tie_low = [cell for cell in of(primary) if not cell.inputs and cell.function() == "0"]

for label, found in [("clock buffers", clock_buffers), ("clock inverters", clock_inverters),
                     ("hold buffers", hold_buffers), ("tie-high cells", tie_high),
                     ("tie-low cells", tie_low), ("scan twins", twins)]:
    if not found:
        sys.exit(f"cell_lists.py: no {label} found in the Liberty")


# ----------------------------------------------------------------------------
# Physical-only cells from LEF
# ----------------------------------------------------------------------------

# Filler, decap and tap cells have no Liberty view. They are taken from the
# primary flavour's abstract by their LEF class.
tag = {"LVT": "L", "SLVT": "SL", "RVT": "R"}[primary]
lef = (out / "lef" / f"cells_{tag}.lef").read_text()
classes = dict(re.findall(r"^MACRO (\S+)\s+CLASS ([A-Z ]+?) ;", lef, re.M))
fillers = sorted(name for name, kind in classes.items() if kind == "CORE SPACER" and name.startswith("FILLER"))
decaps = sorted(name for name, kind in classes.items() if kind == "CORE SPACER" and name.startswith("DECAP"))
taps = sorted(name for name, kind in classes.items() if kind == "CORE WELLTAP" and name.startswith("TAPCELL_ASAP7"))
if not fillers or not decaps or len(taps) != 1:
    sys.exit("cell_lists.py: filler, decap or tap cells not found in the cell LEF")


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def tcl(values):
    return "{" + " ".join(sorted(values)) + "}"


lines = [
    f"set dont_use {tcl(dont_use)}",
    f"set dont_use_synth {tcl(dont_use_synth)}",
    f"set clock_buffers {tcl(clock_buffers)}",
    f"set clock_inverters {tcl(clock_inverters)}",
    f"set hold_buffers {tcl(hold_buffers)}",
    f"set tie_high {{{tie_high[0].name} {next(iter(tie_high[0].outputs))}}}",
    f"set tie_low {{{tie_low[0].name} {next(iter(tie_low[0].outputs))}}}",
    f"set filler_cells {tcl(fillers)}",
    f"set decap_cells {tcl(decaps)}",
    f"set tap_cell {taps[0]}",
    "set scan_twins {" + " ".join(f"{plain} {twin}" for plain, twin in sorted(twins.items())) + "}",
]
(out / "cell_lists.tcl").write_text("\n".join(lines) + "\n")

print(f"cell_lists.py: {len(dont_use)} don't-use, {len(clock_buffers)} clock buffers, "
      f"{len(clock_inverters)} clock inverters, {len(hold_buffers)} hold buffers, "
      f"{len(twins)} scan twins")
