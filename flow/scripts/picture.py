# ============================================================================
# picture.py    Small PNG picture of a placed database
# ============================================================================
#
# Run as: openroad -python -exit flow/scripts/picture.py DB.odb OUT.png [WIDTH]

import os
import re
import struct
import sys
import zlib

import odb

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

BACKGROUND = (250, 250, 248)
ROWS = (226, 228, 232)
MACRO = (96, 110, 140)
MACRO_PINS = (40, 48, 70)
KEEPOUT = (214, 80, 70)
OTHER = (150, 150, 150)
GROUPS = [(46, 139, 87), (218, 140, 30), (50, 120, 200), (170, 60, 160)]
UNITS = [
    (r"u_ring|hold_", (120, 80, 200)),
    (r"u_config|dither|thresholds", (0, 160, 170)),
    (r"u_assembler|even_row", (200, 60, 90)),
    (r"u_sequencer|u_phase|stage_|sample_|next_row|start_row|slope", (120, 90, 40)),
    (r"entry_", (20, 20, 20)),
]
SPARE = (225, 25, 25)
SPARE_USED = (0, 190, 60)
PINS = {"pixel": (200, 60, 90), "stage": (120, 90, 40), "entry": (20, 20, 20),
        "ring": (120, 80, 200), "scan": (0, 0, 0)}

# ----------------------------------------------------------------------------
# Database and canvas
# ----------------------------------------------------------------------------

if len(sys.argv) not in (3, 4):
    sys.exit("usage: openroad -python -exit flow/scripts/picture.py DB.odb OUT.png [WIDTH]")
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    sys.exit(f"picture: cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
die = block.getDieArea()

width = int(sys.argv[3]) if len(sys.argv) == 4 else 720
scale = width / die.dx()
height = int(round(die.dy() * scale))
pixels = bytearray(BACKGROUND * (width * height))


def fill(box, colour):
    x1 = max(0, int((box.xMin() - die.xMin()) * scale))
    x2 = min(width, max(x1 + 1, int(round((box.xMax() - die.xMin()) * scale))))
    y1 = max(0, int((die.yMax() - box.yMax()) * scale))
    y2 = min(height, max(y1 + 1, int(round((die.yMax() - box.yMin()) * scale))))
    line = bytes(colour) * (x2 - x1)
    for y in range(y1, y2):
        start = 3 * (y * width + x1)
        pixels[start:start + len(line)] = line


# ----------------------------------------------------------------------------
# Rows, keep-out, cells and macros
# ----------------------------------------------------------------------------

for row in block.getRows():
    fill(row.getBBox(), ROWS)

# The keep-out is hatched
for blockage in block.getBlockages():
    box = blockage.getBBox()
    x1, x2 = int((box.xMin() - die.xMin()) * scale), int((box.xMax() - die.xMin()) * scale)
    y1, y2 = int((die.yMax() - box.yMax()) * scale), int((die.yMax() - box.yMin()) * scale)
    for y in range(max(0, y1), min(height, y2)):
        for x in range(max(0, x1), min(width, x2)):
            if (x + y) % 6 < 2:
                pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(KEEPOUT)

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    name = inst.getName().replace("\\", "")
    group = re.search(r"gen_group\[(\d+)\]", name)
    if group:
        colour = GROUPS[int(group.group(1)) % len(GROUPS)]
    else:
        colour = next((colour for pattern, colour in UNITS if re.search(pattern, name)), OTHER)
    fill(inst.getBBox(), colour)

for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    fill(inst.getBBox(), MACRO)
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins():
            fill(iterm.getBBox(), MACRO_PINS)

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    kind = bterm.getName().split("_")[0]
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            grown = odb.Rect(box.xMin() - int(0.6 / scale), box.yMin() - int(0.6 / scale),
                             box.xMax() + int(0.6 / scale), box.yMax() + int(0.6 / scale))
            fill(grown, PINS.get(kind, (0, 0, 0)))

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# Each cluster is a red square at its centroid. A spare whose inputs have
# left the cluster's tie net is in use and gets a green square of its own.
def square(x, y, size, colour):
    half = int(size / scale / 2)
    fill(odb.Rect(int(x) - half, int(y) - half, int(x) + half, int(y) + half), colour)


clusters = {}
used = []
for inst in block.getInsts():
    found = re.match(r"spare_(\d+)_", inst.getName())
    if not found:
        continue
    box = inst.getBBox()
    clusters.setdefault(found.group(1), []).append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() not in
              ("CLK", "SE", "SI")]
    if any(iterm.getNet() is None or not iterm.getNet().getName().endswith("_tie_low") for iterm in inputs):
        used.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
for points in clusters.values():
    square(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points), 6, SPARE)
for x, y in used:
    square(x, y, 7, (0, 0, 0))
    square(x, y, 5, SPARE_USED)

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(pixels[3 * y * width:3 * (y + 1) * width]) for y in range(height))
with open(sys.argv[2], "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"tEXt", b"Comment\x00Generated by flow/scripts/picture.py from " +
                    os.path.basename(sys.argv[1]).encode()))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"picture: {sys.argv[2]}, {width} x {height} pixels")

# Leaving through os._exit skips swig's warnings about the Rects it handed out
sys.stdout.flush()
os._exit(0)
