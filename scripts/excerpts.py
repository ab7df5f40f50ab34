#!/usr/bin/env python3
# ============================================================================
# excerpts.py    Short excerpts of the reports of a sign-off build
# ============================================================================
#
# Writes the worst setup path at SS and the worst hold path at FF of each
# mode from the sign-off command's timing reports, the IR drop summary and
# worst node of each rail, and the clock-tree arrival table of the flow's
# clock-tree report. It reads a project build folder (the one that holds
# flow/ and signoff/) and stops with an error when a report or a section of
# one is missing, so that an excerpt is never written from part of a run.
#
#   python3 scripts/excerpts.py BUILD_ROOT RUN_NAME [SIGNOFF_NAME] > runs/excerpts.txt

import csv
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"excerpts.py: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def paths_of(report):
    """Split an OpenSTA path report into (slack in ps, text) blocks."""
    blocks = re.split(r"\n(?=Startpoint: )", read(report).strip())
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            fail(f"{report}: a path without a slack line")
        paths.append((float(match.group(1)) * 1000.0, block))
    if not paths:
        fail(f"{report}: no path")
    return paths


def worst_path(report):
    slack, block = min(paths_of(report), key=lambda item: item[0])
    return slack, block


def ir_summary(log, net):
    text = read(log)
    match = re.search(r"#+ IR report #+\n(.*?)\n#+\n", text, re.S)
    if not match:
        fail(f"{log}: no IR report section")
    return match.group(1)


def worst_node(voltages, net):
    rows = list(csv.DictReader(read(voltages).splitlines()))
    if not rows:
        fail(f"{voltages}: no nodes")
    pick = min if net == "VDD" else max
    row = pick(rows, key=lambda r: float(r["Voltage"]))
    return (f"worst node {row['Instance']}/{row['Terminal']} on {row['Layer']} "
            f"at ({float(row['X location']):.2f}, {float(row['Y location']):.2f}) um, "
            f"{float(row['Voltage']):.4f} V")


def section(lines, start, stop):
    """Lines from the first that starts with start up to one that starts with stop."""
    out = None
    for line in lines:
        if out is None:
            if line.startswith(start):
                out = [line]
        elif stop and line.startswith(stop):
            break
        else:
            out.append(line)
    if out is None:
        fail(f"no section '{start}'")
    while out and not out[-1].strip():
        out.pop()
    return out


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: excerpts.py BUILD_ROOT RUN_NAME [SIGNOFF_NAME]")
    root = Path(sys.argv[1])
    run = sys.argv[2]
    name = sys.argv[3] if len(sys.argv) == 4 else "canoas_tdl"
    signoff = root / "signoff" / name
    reports = root / "flow" / "reports"
    out = []
    out.append(f"Excerpts of the reports of run {run} ({name}), written by scripts/excerpts.py")
    out.append("from the sign-off command's reports and the flow's stage reports.")
    out.append("Times in the path reports are in ns, the slacks in the headings in ps.")

    for mode in ("func", "shift"):
        for kind, corner in (("setup", "SS"), ("hold", "FF")):
            report = signoff / "timing" / mode / corner / f"{kind}.rpt"
            slack, block = worst_path(report)
            out.append("")
            out.append(f"== Worst {kind} path, {mode} at {corner}: {slack:+.1f} ps "
                       f"(sign-off timing report) ==")
            out.append(block)

    out.append("")
    out.append("== Static IR drop (sign-off ir reports) ==")
    for net in ("VDD", "VSS"):
        out.append(ir_summary(signoff / "ir" / f"{net}.log", net))
        out.append(worst_node(signoff / "ir" / f"{net}.voltage.csv", net))

    cts = read(reports / "cts.rpt").splitlines()
    out.append("")
    out.append("== Clock trees (flow clock-tree report, estimated parasitics) ==")
    out.extend(section(cts, "Register clock arrival", "Clock clk"))
    out.append("")
    out.extend(section(cts, "Register groups of clk", "Register clock arrival"))
    tree = read(reports / "cts_tree.rpt").splitlines()
    out.extend(section(tree, "Total number of Clock Roots", "Buffers used"))

    out.append("")
    out.append("== Clock-path slew (own check on extracted parasitics) ==")
    out.extend(read(reports / "clock_slew.rpt").strip().splitlines())

    out.append("")
    out.append("== RC correlation (own check) ==")
    out.extend(read(reports / "correlation.rpt").strip().splitlines())
    print("\n".join(out))


if __name__ == "__main__":
    main()
