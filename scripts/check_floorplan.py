# ============================================================================
# check_floorplan.py    Floorplan and scan targets on a placed database
# ============================================================================
#
# Run as: openroad -python -exit scripts/check_floorplan.py DB.odb [CONFIG.mk]

import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

UTILIZATION = 0.52
ASPECT = 1.5
KEEPOUT = 0.2
SIGNAL_LAYERS = ("M2", "M7")
SCAN_CHAINS = 16
CHAIN_SPREAD = 0.05
REGION_DENSITY = 0.65
MACRO_MASTER = "fakeram_256x128"
MACRO_CLEARANCE = 2.0
SPARE_REACH = 30.0
SPARE_AREA = 80.0
SPARE_KINDS = {
    "inverter": r"^INV", "nand2": r"^NAND2", "nor2": r"^NOR2", "aoi": r"^AOI", "oai": r"^OAI",
    "xor": r"^X(N)?OR2", "buffer": r"^BUF", "delay": r"^HB", "flop": r"^S?DFF?H", "tie": r"^TIE(LO|HI)",
}

# Tolerances of the grids that the outline is rounded to
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.001

failures = []


def report(ok, rule, message):
    print(f"{'ok  ' if ok else 'FAIL'} {rule:<12} {message}")
    if not ok:
        failures.append(rule)


def um(value):
    return value / dbu


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if len(sys.argv) not in (2, 3):
    sys.exit("usage: openroad -python -exit scripts/check_floorplan.py DB.odb [CONFIG.mk]")
database = sys.argv[1]
config = sys.argv[2] if len(sys.argv) == 3 else "flow/config.mk"

db = odb.dbDatabase.create()
if odb.read_db(db, database) is None:
    sys.exit(f"check_floorplan: cannot read {database}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

settings = {}
with open(config) as lines:
    for line in lines:
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

# Split ports of the netlist come as escaped names (scan_in\[3\])
ports = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}

die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = um(die.dx()), um(die.dy())
core_width, core_height = um(core.dx()), um(core.dy())

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

expected = {
    "FLOORPLAN_UTILIZATION": UTILIZATION,
    "FLOORPLAN_ASPECT": ASPECT,
    "FLOORPLAN_KEEPOUT": KEEPOUT,
    "FLOORPLAN_SCAN_CHAINS": SCAN_CHAINS,
}
for name, target in expected.items():
    value = settings.get(name)
    try:
        same = value is not None and abs(float(value) - target) < 1e-9
    except ValueError:
        same = False
    report(same, "settings", f"{name} = {value}, target {target}")

layers = settings.get("TECH_SIGNAL_LAYERS", "").split()
report(tuple(layers) == SIGNAL_LAYERS, "settings",
       f"TECH_SIGNAL_LAYERS = {' '.join(layers) or 'unset'}, target {' '.join(SIGNAL_LAYERS)}")

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

report(abs(die_width / die_height - ASPECT) <= ASPECT_TOLERANCE, "aspect",
       f"die {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.4f}:1")
report(abs(core_width / core_height - ASPECT) <= ASPECT_TOLERANCE, "aspect",
       f"core {core_width:.3f} x {core_height:.3f} um, {core_width / core_height:.4f}:1")

cell_property = odb.dbDoubleProperty.find(block, "synth_cell_area_um2")
macro_property = odb.dbDoubleProperty.find(block, "synth_macro_area_um2")
if cell_property is None or macro_property is None:
    report(False, "utilization", "the database holds no synthesized areas from the floorplan")
else:
    starting = (cell_property.getValue() + macro_property.getValue()) / (core_width * core_height)
    report(abs(starting - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"starting {100 * starting:.2f}% (cells {cell_property.getValue():.1f} um2, "
           f"macros {macro_property.getValue():.1f} um2, core {core_width * core_height:.1f} um2)")

unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
report(not unplaced, "placed", f"{len(unplaced)} unplaced instances {' '.join(unplaced[:5])}")

# Row fill of the final database is no part of the utilization.
def is_fill(inst):
    return re.match(r"(FILLER|DECAP)", inst.getMaster().getName()) is not None


placed_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                  for inst in block.getInsts() if not is_fill(inst))
print(f"info utilization   placed {100 * placed_area / (core_width * core_height):.2f}% "
      f"(cells, taps and macros over the core)")

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The square of one fifth of the core height at the core corner, and of one
# fifth of the die height at the die corner, whichever reaches further.
side = KEEPOUT * core_height
keepout_west = min(um(core.xMax()) - side, die_width - KEEPOUT * die_height)
keepout_south = min(um(core.yMax()) - side, die_height - KEEPOUT * die_height)
keepout = odb.Rect(round(keepout_west * dbu), round(keepout_south * dbu), die.xMax(), die.yMax())
print(f"info keep-out      x {keepout_west:.3f} to {die_width:.3f} um, y {keepout_south:.3f} to {die_height:.3f} um")


def overlaps(box, other):
    return box.xMin() < other.xMax() and other.xMin() < box.xMax() and \
        box.yMin() < other.yMax() and other.yMin() < box.yMax()


def covers(box, other):
    return box.xMin() <= other.xMin() and box.yMin() <= other.yMin() and \
        box.xMax() >= other.xMax() and box.yMax() >= other.yMax()


blocked = any(covers(blockage.getBBox(), keepout) and not blockage.isSoft()
              for blockage in block.getBlockages())
report(blocked, "keep-out", "a hard placement blockage covers the square")

for name in ("M1", "M2", "M3", "M4"):
    layer = tech.findLayer(name)
    obstructed = any(obstruction.getBBox().getTechLayer() == layer and covers(obstruction.getBBox(), keepout)
                     for obstruction in block.getObstructions())
    report(obstructed, "keep-out", f"an {name} routing obstruction covers the square")

rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), keepout)]
report(not rows, "keep-out", f"{len(rows)} rows inside {' '.join(rows[:3])}")

cells = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), keepout)]
report(not cells, "keep-out", f"{len(cells)} instances inside {' '.join(cells[:3])}")

low_layers = {tech.findLayer(name) for name in ("M1", "M2", "M3", "M4")}
shapes = 0
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer() in low_layers and overlaps(box, keepout):
                shapes += 1
    wire = net.getWire()
    if wire is not None:
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while walker.getNextPath(path):
            while walker.getNextShape(path_shape):
                box = path_shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    layers = {via.getBottomLayer(), via.getTopLayer()}
                else:
                    layers = {box.getTechLayer()}
                if layers & low_layers and overlaps(box, keepout):
                    shapes += 1
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() in low_layers and overlaps(box, keepout):
                shapes += 1
report(shapes == 0, "keep-out", f"{shapes} M1 to M4 shapes inside")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_side(bterm):
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
    return sides


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes[0] if len(boxes) == 1 else None


sides = [
    (r"pixel_", "west"),
    (r"stage_", "south"),
    (r"(clk|rst_n)$", "south"),
    (r"entry_", "east"),
    (r"ring_", "north"),
    (r"scan_", "north"),
]
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName().replace("\\", "")
    edge = next((edge for pattern, edge in sides if re.match(pattern, name)), None)
    found = pin_side(bterm)
    box = pin_box(bterm)
    if edge is None:
        misplaced.append(f"{name} has no edge in the floorplan")
    elif box is None or found != {edge}:
        misplaced.append(f"{name} on {' '.join(sorted(found)) or 'no edge'}, wants {edge}")
    elif edge == "east" and box.yMax() > keepout.yMin():
        misplaced.append(f"{name} north of the keep-out")
    elif edge == "north" and box.xMax() > keepout.xMin():
        misplaced.append(f"{name} east of the keep-out")
    elif box.getTechLayer().getRoutingLevel() < tech.findLayer(SIGNAL_LAYERS[0]).getRoutingLevel() or \
            box.getTechLayer().getRoutingLevel() > tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel():
        misplaced.append(f"{name} on {box.getTechLayer().getName()}")
report(not misplaced, "pins", f"{len(misplaced)} misplaced {'; '.join(misplaced[:4])}")

clock = ports.get("clk")
if clock is not None and pin_box(clock) is not None:
    centre = (pin_box(clock).xMin() + pin_box(clock).xMax()) / 2
    report(abs(um(centre) - die_width / 2) <= 0.1 * die_width, "pins",
           f"clk at x {um(centre):.2f} um, centre {die_width / 2:.2f} um")
else:
    report(False, "pins", "clk has no single pin")


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


entry = sorted((bterm for name, bterm in ports.items() if name.startswith("entry_row[")),
               key=lambda bterm: bit(bterm.getName().replace("\\", "")))
heights = [pin_box(bterm).yMin() if pin_box(bterm) else 0 for bterm in entry]
report(len(entry) > 0 and heights == sorted(heights), "pins",
       f"{len(entry)} entry_row pins in group order along the east edge")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != MACRO_MASTER:
        continue
    name = inst.getName()
    group = re.search(r"gen_group\\?\[(\d+)\\?\]", name)
    parity = {"even", "odd"} & set(re.findall(r"even|odd", name))
    if group is None or len(parity) != 1:
        report(False, "macros", f"cannot tell the group and parity of {name}")
        continue
    macros[(int(group.group(1)), parity.pop())] = inst
report(len(macros) == 8 and {group for group, _ in macros} == {0, 1, 2, 3}, "macros",
       f"{len(macros)} macros in groups {sorted({group for group, _ in macros})}")

site = next(iter(block.getRows())).getSite()
site_width = site.getWidth()
row_height = site.getHeight()
m4_tracks = set(block.findTrackGrid(tech.findLayer("M4")).getGridY())
wanted = {"even": "MY", "odd": "R0"}
bottoms = set()
order = []
for (group, parity), inst in sorted(macros.items()):
    box = inst.getBBox()
    orient = inst.getOrient()
    problems = []
    if orient != wanted[parity]:
        problems.append(f"orientation {orient}, wants {wanted[parity]}")
    if (box.xMin() - core.xMin()) % site_width:
        problems.append("off the site grid")
    if (box.yMin() - core.yMin()) % row_height:
        problems.append("off the row grid")
    if box.yMax() > keepout.yMin() - round(MACRO_CLEARANCE * dbu):
        problems.append(f"top {um(box.yMax()):.2f} um within {MACRO_CLEARANCE} um of the keep-out")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        problems.append(f"status {inst.getPlacementStatus()}")
    off_track = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        if (shape.yMin() + shape.yMax()) // 2 not in m4_tracks:
            off_track += 1
    if off_track:
        problems.append(f"{off_track} M4 pin shapes off the tracks")
    bottoms.add(box.yMin())
    order.append((box.xMin(), group, parity, box))
    report(not problems, "macros", f"group {group} {parity:<4} {orient} at ({um(box.xMin()):.3f}, "
           f"{um(box.yMin()):.3f}) um {'; '.join(problems)}")

report(len(bottoms) == 1, "macros", f"{len(bottoms)} bottom edges among the macros")
order.sort()
report([(group, parity) for _, group, parity, _ in order] ==
       [(group, parity) for group in range(4) for parity in ("even", "odd")], "macros",
       "groups 0 to 3 from west to east, even west of odd in each pair")
gaps = [um(order[index + 1][3].xMin() - order[index][3].xMax()) for index in range(1, len(order) - 1, 2)]
report(gaps and all(0 <= gap < um(site_width) for gap in gaps), "macros",
       f"backs of neighbouring pairs {' '.join(f'{gap:.3f}' for gap in gaps)} um apart")

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
ICG = re.compile(r"^ICG")


def through_buffers(net, inversions=0, depth=0):
    """Driver of a net past buffers and inverters, with the inversions."""
    for _ in range(64):
        driver = net.getFirstOutput() if net is not None else None
        if driver is None:
            bterms = list(net.getBTerms()) if net is not None else []
            return (bterms[0] if bterms else None), inversions
        master = driver.getInst().getMaster().getName()
        if BUFFER.match(master) or INVERTER.match(master):
            inversions += bool(INVERTER.match(master))
            net = next(iterm.getNet() for iterm in driver.getInst().getITerms() if iterm.isInputSignal())
            continue
        return driver, inversions
    return None, inversions


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        source, _ = through_buffers(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source.getName() if source else None
        if ICG.match(source.getInst().getMaster().getName()):
            net = source.getInst().findITerm("CLK").getNet()
            continue
        return source.getInst().getName()
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith("DFFHQN") and not inst.getName().startswith("spare_")]
report(not plain, "scan", f"{len(flops)} scan flops, {len(plain)} DFFHQN left {' '.join(plain[:3])}")

enable_bad = []
tied = 0
for flop in flops:
    source, inversions = through_buffers(flop.findITerm("SE").getNet())
    if not isinstance(source, odb.dbBTerm) or source.getName() != "scan_en" or inversions % 2:
        enable_bad.append(flop.getName())
    source, _ = through_buffers(flop.findITerm("SI").getNet())
    if source is not None and not isinstance(source, odb.dbBTerm) and \
            source.getInst().getMaster().getName().startswith("TIELO"):
        tied += 1
report(not enable_bad, "scan", f"{len(enable_bad)} scan flops with SE off scan_en {' '.join(enable_bad[:3])}")

if flops and tied == len(flops):
    print(f"skip scan         chains not stitched yet: all {tied} SI pins tied low, "
          "chain count, domains and lengths not judged")
else:
    report(tied == 0, "scan", f"{tied} SI pins still tied low after stitching")
    chains = []
    for index in range(SCAN_CHAINS):
        start = ports.get(f"scan_in[{index}]")
        end = ports.get(f"scan_out[{index}]")
        if start is None or end is None:
            report(False, "scan", f"chain {index} has no scan_in or scan_out port")
            continue
        # Walk back from scan_out through QN to SI until scan_in is reached
        members = []
        source, _ = through_buffers(end.getNet())
        while source is not None and not isinstance(source, odb.dbBTerm) and len(members) <= len(flops):
            inst = source.getInst()
            if not inst.getMaster().getName().startswith("SDFH"):
                break
            members.append(inst)
            source, _ = through_buffers(inst.findITerm("SI").getNet())
        reached = isinstance(source, odb.dbBTerm) and source.getName() == start.getName()
        domains = {clock_root(inst) for inst in members}
        report(reached and len(domains) == 1, "scan",
               f"chain {index}: {len(members)} flops, clocks {' '.join(sorted(str(d) for d in domains))}"
               f"{'' if reached else ', does not reach its scan_in'}")
        chains.append(len(members))
    if chains:
        spread = (max(chains) - min(chains)) / max(chains) if max(chains) else 1.0
        report(spread <= CHAIN_SPREAD and sum(chains) == len(flops), "scan",
               f"{len(chains)} chains of {min(chains)} to {max(chains)} flops ({100 * spread:.1f}%), "
               f"{sum(chains)} of {len(flops)} flops")

# ----------------------------------------------------------------------------
# Density by region
# ----------------------------------------------------------------------------

def overlap_area(box, x1, y1, x2, y2):
    width = min(box.xMax(), x2) - max(box.xMin(), x1)
    height = min(box.yMax(), y2) - max(box.yMin(), y1)
    return width * height if width > 0 and height > 0 else 0


regions_property = odb.dbStringProperty.find(block, "floorplan_regions_um")
if regions_property is None:
    report(False, "density", "the database holds no floorplan regions")
else:
    words = re.findall(r"\{([^}]*)\}|(\S+)", regions_property.getValue())
    tokens = [inner if inner else bare for inner, bare in words]
    row_boxes = [row.getBBox() for row in block.getRows()]
    cell_boxes = [inst.getBBox() for inst in block.getInsts()
                  if not inst.getMaster().isBlock() and not is_fill(inst)]
    print(f"info density       region               cells um2  rows um2  density")
    for name, box in zip(tokens[0::2], tokens[1::2]):
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in box.split())
        rows_area = sum(overlap_area(row, x1, y1, x2, y2) for row in row_boxes) / dbu ** 2
        cells_area = sum(overlap_area(cell, x1, y1, x2, y2) for cell in cell_boxes) / dbu ** 2
        density = cells_area / rows_area if rows_area else 0.0
        report(rows_area > 0 and density <= REGION_DENSITY, "density",
               f"{name:<20} {cells_area:9.1f} {rows_area:9.1f}  {100 * density:5.1f}%")

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters are named spare_N_*. Each holds every kind of SPARE_KINDS, its
# logic inputs on a tie cell of its own, outputs open, and a scan flop on
# clk with D tied, whose output feeds only its chain.
clusters = {}
for inst in block.getInsts():
    found = re.match(r"spare_(\d+)_", inst.getName())
    if found:
        clusters.setdefault(int(found.group(1)), []).append(inst)
spare_insts = [inst for members in clusters.values() for inst in members]
spare_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in spare_insts)
logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not is_fill(inst) and not inst.getName().startswith("spare_")
         and not inst.getMaster().getName().startswith("TAPCELL")]
report(bool(clusters) and spare_area <= SPARE_AREA, "spares",
       f"{len(clusters)} clusters, {len(spare_insts)} cells ({100 * len(spare_insts) / max(len(logic), 1):.2f}% "
       f"of {len(logic)} placed cells), {spare_area:.2f} um2 against {SPARE_AREA:.0f}")

macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
centres = {}
for number, members in sorted(clusters.items()):
    kinds = {kind for kind, pattern in SPARE_KINDS.items()
             for inst in members if re.match(pattern, inst.getMaster().getName())}
    faults = [f"no {kind}" for kind in SPARE_KINDS if kind not in kinds]
    for inst in members:
        master = inst.getMaster().getName()
        if re.match(SPARE_KINDS["tie"], master):
            continue
        flop = re.match(SPARE_KINDS["flop"], master) is not None
        if flop and clock_root(inst) != "clk":
            faults.append(f"{inst.getName()} not on clk")
        if not flop and not inst.isDoNotTouch():
            faults.append(f"{inst.getName()} not dont_touch")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if flop and iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
                continue
            if flop and iterm.isOutputSignal():
                loads = [other for other in net.getITerms() if other.isInputSignal()] if net is not None else []
                if any(other.getMTerm().getName() != "SI" and not BUFFER.match(other.getInst().getMaster().getName())
                       for other in loads):
                    faults.append(f"{inst.getName()} drives more than its chain")
                continue
            if iterm.isInputSignal():
                driver = net.getFirstOutput() if net is not None else None
                if driver is None or not re.match(SPARE_KINDS["tie"], driver.getInst().getMaster().getName()):
                    faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} not tied")
            if iterm.isOutputSignal() and net is not None and net.getITermCount() > 1:
                faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives a net")
        if any(overlaps(inst.getBBox(), box) for box in macro_boxes) or overlaps(inst.getBBox(), keepout):
            faults.append(f"{inst.getName()} over a macro or in the keep-out")
    report(not faults, "spares", f"cluster {number}: {len(members)} cells {' '.join(faults[:4])}")
    boxes = [inst.getBBox() for inst in members]
    centres[number] = (sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes),
                       sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes))

farthest = 0.0
farthest_name = ""
for inst in logic:
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    nearest = min((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres.values()), default=float("inf"))
    if nearest > farthest:
        farthest, farthest_name = nearest, inst.getName()
report(um(farthest) <= SPARE_REACH, "spares",
       f"farthest placed cell {um(farthest):.1f} um from a cluster ({farthest_name}), limit {SPARE_REACH:.0f} um")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    print(f"check_floorplan: FAIL, {len(failures)} misses in {' '.join(sorted(set(failures)))}")
else:
    print("check_floorplan: PASS")

# Leaving through os._exit skips the interpreter's clean-up, in which swig
# warns about every Rect that odb handed out.
sys.stdout.flush()
os._exit(1 if failures else 0)
