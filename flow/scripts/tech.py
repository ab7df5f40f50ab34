#!/usr/bin/env python3
# ============================================================================
# tech.py    Run-time technology set-up from the installed ASAP7 kit
# ============================================================================

import gzip
import os
import re
import shutil
import sys
from pathlib import Path


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"tech.py: {name} is not set (flow/config.mk exports it)")
    return value


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

out = Path(sys.argv[1]) if len(sys.argv) == 2 else sys.exit("usage: tech.py OUT_DIR")
kit = Path(setting("PLATFORM_DIR"))

vt_tags = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
hold_vt = setting("TECH_VT_HOLD")
vts = [setting("TECH_VT_PRIMARY"), setting("TECH_VT_REPAIR"), hold_vt]
corners = setting("TECH_CORNERS").split()
macros = setting("TECH_MACROS").split()
signal_bottom, signal_top = setting("TECH_SIGNAL_LAYERS").split()
clock_bottom, clock_top = setting("TECH_CLOCK_LAYERS").split()
power_layers = setting("TECH_POWER_LAYERS").split()
power_resistance = setting("TECH_POWER_RESISTANCE").split()

for vt in vts:
    if vt not in vt_tags:
        sys.exit(f"tech.py: {vt} is not a Vt flavour of the kit")

if out.exists():
    shutil.rmtree(out)
(out / "lef").mkdir(parents=True)
for corner in corners:
    (out / "lib" / corner).mkdir(parents=True)


def kit_file(relative):
    path = kit / relative
    if not path.is_file():
        sys.exit(f"tech.py: {path} is missing from the kit")
    return path


# ----------------------------------------------------------------------------
# Technology LEF and routing layers
# ----------------------------------------------------------------------------

# The technology LEF is copied unchanged, because extraction counts its
# layers (Pad included). Layers are restricted by routing settings and tracks.
tech_lef = out / "lef" / "tech.lef"
shutil.copyfile(kit_file("lef/asap7_tech_1x_201209.lef"), tech_lef)

layers = []
for match in re.finditer(r"^LAYER (\w+)\s+TYPE ROUTING", tech_lef.read_text(), re.M):
    layers.append(match.group(1))

for layer in [signal_bottom, signal_top, clock_bottom, clock_top, *power_layers]:
    if layer not in layers:
        sys.exit(f"tech.py: {layer} is not a routing layer of the kit")

signal_range = layers[layers.index(signal_bottom):layers.index(signal_top) + 1]
if set(signal_range) & set(power_layers):
    sys.exit("tech.py: a power-only layer lies inside the signal range")

with open(out / "layers.tcl", "w") as layers_tcl:
    layers_tcl.write(f"set_routing_layers -signal {signal_bottom}-{signal_top} "
                     f"-clock {clock_bottom}-{clock_top}\n")
    layers_tcl.write(f"set signal_layers {{{' '.join(signal_range)}}}\n")
    layers_tcl.write(f"set power_layers {{{' '.join(power_layers)}}}\n")


# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# M1 keeps its tracks for pin access. Layers above the signal range get
# none, so that only the power grid can use them.
track_layers = ["M1", *signal_range]
tracks = []
for line in kit_file("openRoad/make_tracks.tcl").read_text().splitlines():
    words = line.split()
    if len(words) > 1 and words[0] == "make_tracks" and words[1] in track_layers:
        tracks.append(line.strip())

missing = set(track_layers) - {line.split()[1] for line in tracks}
if missing:
    sys.exit(f"tech.py: the kit gives no tracks for {' '.join(sorted(missing))}")
(out / "tracks.tcl").write_text("\n".join(tracks) + "\n")


# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

rc_lines = []
for line in kit_file("setRC.tcl").read_text().splitlines():
    words = line.split()
    if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
        continue
    if "-layer" in words and words[words.index("-layer") + 1] not in layers:
        continue
    rc_lines.append(line.strip())

# The kit leaves M8 and M9 without resistance, which stops drop analysis.
# These are the sheet values of the kit's extraction rules.
for layer, resistance in zip(power_resistance[0::2], power_resistance[1::2]):
    if layer not in power_layers:
        sys.exit(f"tech.py: {layer} has a resistance but is no power layer")
    rc_lines.append(f"set_layer_rc -layer {layer} -resistance {resistance}")

(out / "rc.tcl").write_text("\n".join(rc_lines) + "\n")


# ----------------------------------------------------------------------------
# Standard-cell abstracts
# ----------------------------------------------------------------------------

# Every flavour defines the same site. Only the primary flavour keeps the
# definition, so the database holds one site (asap7sc7p5t).
cell_lefs = []
site_pattern = re.compile(r"^SITE asap7sc7p5t\n.*?^END asap7sc7p5t\n", re.M | re.S)
for vt in vts:
    tag = vt_tags[vt]
    text = kit_file(f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef").read_text()
    if not site_pattern.search(text):
        sys.exit(f"tech.py: the {vt} cell LEF has no asap7sc7p5t site")
    if vt != vts[0]:
        text = site_pattern.sub("", text)
    path = out / "lef" / f"cells_{tag}.lef"
    path.write_text(text)
    cell_lefs.append(path)


# ----------------------------------------------------------------------------
# SRAM abstracts
# ----------------------------------------------------------------------------

# Rotation is removed from the macro's symmetry, so that its M4 pins stay
# horizontal and on the M4 tracks.
macro_lefs = []
macro_libs = []
for macro in macros:
    text = kit_file(f"lef/{macro}.lef").read_text()
    text, count = re.subn(r"SYMMETRY X Y R90 ;", "SYMMETRY X Y ;", text)
    if count != 1:
        sys.exit(f"tech.py: {macro}.lef has no SYMMETRY X Y R90 to restrict")
    path = out / "lef" / f"{macro}.lef"
    path.write_text(text)
    macro_lefs.append(path)

    path = out / "lib" / f"{macro}.lib"
    shutil.copyfile(kit_file(f"lib/NLDM/{macro}.lib"), path)
    macro_libs.append(path)


# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# Yosys and OpenROAD read plain copies, because the kit gzips most views.
# The hold flavour serves only as hold buffers, so only its buffer and
# inverter library is read.
groups = {"AO": "211120", "INVBUF": "220122", "OA": "211120",
          "SIMPLE": "211120", "SEQ": "220123"}
hold_groups = ["INVBUF"]
liberty = {}
for corner in corners:
    liberty[corner] = {}
    for vt in vts:
        files = []
        for group, date in groups.items():
            if vt == hold_vt and vt not in vts[:2] and group not in hold_groups:
                continue
            name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
            target = out / "lib" / corner / name
            if (kit / "lib/NLDM" / name).is_file():
                shutil.copyfile(kit / "lib/NLDM" / name, target)
            else:
                with gzip.open(kit_file(f"lib/NLDM/{name}.gz")) as source, open(target, "wb") as copy:
                    shutil.copyfileobj(source, copy)
            files.append(target)
        liberty[corner][vt] = files


# ----------------------------------------------------------------------------
# File lists for Yosys and OpenROAD
# ----------------------------------------------------------------------------

def tcl_list(paths):
    return "{" + " ".join(str(path.resolve()) for path in paths) + "}"


with open(out / "files.tcl", "w") as files_tcl:
    files_tcl.write(f"set tech_lef {tech_lef.resolve()}\n")
    files_tcl.write(f"set cell_lefs {tcl_list(cell_lefs)}\n")
    files_tcl.write(f"set macro_lefs {tcl_list(macro_lefs)}\n")
    files_tcl.write(f"set macro_libs {tcl_list(macro_libs)}\n")
    files_tcl.write(f"set corners {{{' '.join(corners)}}}\n")
    files_tcl.write(f"set vts {{{' '.join(vts)}}}\n")
    for corner in corners:
        for vt in vts:
            files_tcl.write(f"set liberty({corner},{vt}) {tcl_list(liberty[corner][vt])}\n")
    gds = [kit_file(f"gds/asap7sc7p5t_28_{vt_tags[vt]}_220121a.gds") for vt in vts]
    files_tcl.write(f"set cell_gds {tcl_list(gds)}\n")

print(f"tech.py: {len(layers)} routing layers, signals on {signal_bottom} to {signal_top}, "
      f"power only on {' '.join(power_layers)}")
print(f"tech.py: {' '.join(vts)} at {' '.join(corners)}, macros {' '.join(macros)}")
