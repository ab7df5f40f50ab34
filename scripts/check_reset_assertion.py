#!/usr/bin/env python3
# ============================================================================
# check_reset_assertion.py    Endpoints of asynchronous reset assertion in a netlist
# ============================================================================

import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path


class CheckError(Exception):
    pass


def fail(message):
    print(f"RESET ASSERTION FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Resets and allowed endpoints
# ----------------------------------------------------------------------------

reset_ports = ["rst_n", "ring_rst_n"]
synchronizer_module = "tdl_reset_sync"

# The two port gates fall at once with rst_n. The entry-row data registers
# take the port gate on D, and their bits are ignored while entry_valid is
# low, so a clear that meets a load at one edge decides nothing.
allowed_ports = {"pixel_ready", "entry_valid"}
allowed_data_registers = {"entry_row", "entry_segment"}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

liberty_token = re.compile(r"""
    (?P<space>(?:\s|\\\n)+|/\*.*?\*/)
  | (?P<group>([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{)
  | (?P<end>\})
  | (?P<simple>([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\[\s\S])*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n)))
  | (?P<complex>([A-Za-z_]\w*)\s*\(((?:"(?:[^"\\]|\\[\s\S])*"|[^;{}"()])*)\)\s*;?)
""", re.X | re.S)

cell_header = re.compile(r'^[ \t]*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.M)


def parse_group(text, start, path):
    root = None
    stack = []
    position = start
    while True:
        match = liberty_token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"unparsed Liberty line {line} of {path}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "group":
            group = {"type": match.group(3), "name": match.group(4).strip().strip('"'),
                     "attributes": {}, "groups": []}
            if stack:
                stack[-1]["groups"].append(group)
            else:
                root = group
            stack.append(group)
        elif kind == "end":
            if not stack:
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"unbalanced brace at line {line} of {path}")
            stack.pop()
            if not stack:
                return root
        elif not stack:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"attribute outside a cell at line {line} of {path}")
        elif kind == "simple":
            stack[-1]["attributes"][match.group(7)] = match.group(8).strip().strip('"')


def names_in(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


class Cell:
    """Pin directions, pin roles and combinational arcs of one Liberty cell."""

    def __init__(self, group, path):
        self.name = group["name"]
        self.pins = {}
        self.kind = "combinational"
        self.roles = {}
        self.arcs = {}
        functions = {}

        for pin in group["groups"]:
            if pin["type"] not in ("pin", "bus"):
                continue
            direction = pin["attributes"].get("direction")
            if direction == "internal":
                continue
            if direction not in ("input", "output"):
                raise CheckError(f"pin {pin['name']} of {self.name} in {path} is {direction}, not input or output")
            self.pins[pin["name"]] = direction
            functions[pin["name"]] = pin["attributes"].get("function") or pin["attributes"].get("state_function")

        inputs = [name for name, direction in self.pins.items() if direction == "input"]
        outputs = [name for name, direction in self.pins.items() if direction == "output"]
        types = {child["type"] for child in group["groups"]}
        attributes = {pin["name"]: pin["attributes"] for pin in group["groups"] if pin["type"] in ("pin", "bus")}

        if "clock_gating_integrated_cell" in group["attributes"]:
            self.kind = "clock gate"
            for name in inputs:
                pin = attributes[name]
                if pin.get("clock_gate_clock_pin") == "true":
                    self.roles[name] = "clock"
                elif pin.get("clock_gate_enable_pin") == "true":
                    self.roles[name] = "enable"
                elif pin.get("clock_gate_test_pin") == "true":
                    self.roles[name] = "test enable"
                else:
                    raise CheckError(f"pin {name} of clock gate {self.name} has no role")
        elif "memory" in types:
            self.kind = "macro"
            for name in inputs:
                self.roles[name] = "clock" if attributes[name].get("clock") == "true" else "data"
        elif types & {"ff", "latch", "ff_bank", "latch_bank", "statetable"}:
            storage = [child for child in group["groups"] if child["type"] in ("ff", "latch")]
            if len(storage) != 1 or types & {"ff_bank", "latch_bank", "statetable"}:
                raise CheckError(f"sequential cell {self.name} is not one plain ff or latch")
            storage = storage[0]
            self.kind = "flip-flop" if storage["type"] == "ff" else "latch"
            clocks = names_in(storage["attributes"].get("clocked_on", "") + " " +
                              storage["attributes"].get("enable", ""))
            clears = names_in(storage["attributes"].get("clear", "") + " " +
                              storage["attributes"].get("preset", ""))
            data = names_in(storage["attributes"].get("next_state", "") + " " +
                            storage["attributes"].get("data_in", ""))
            for name in inputs:
                if name in clears:
                    self.roles[name] = "clear"
                elif name in clocks:
                    self.roles[name] = "clock"
                elif name in data:
                    self.roles[name] = "data"
                else:
                    raise CheckError(f"pin {name} of {self.name} has no role in its {storage['type']} group")
            for name in inputs:
                if self.roles[name] == "clear":
                    self.arcs[name] = outputs
        else:
            for name in outputs:
                if functions[name] is None:
                    raise CheckError(f"output {name} of {self.name} has no function")
            for name in inputs:
                self.roles[name] = "input"
                self.arcs[name] = [output for output in outputs if name in names_in(functions[output])]
                if not self.arcs[name]:
                    raise CheckError(f"input {name} of {self.name} drives no output function")


def liberty_files(tech):
    files_tcl = tech / "files.tcl"
    if not files_tcl.is_file():
        raise CheckError(f"{files_tcl} is missing (make tech)")
    text = files_tcl.read_text()
    corners = re.search(r"^set corners \{([^}]*)\}", text, re.M)
    if not corners or not corners.group(1).split():
        raise CheckError(f"{files_tcl} names no corner")
    corner = corners.group(1).split()[0]
    files = []
    for match in re.finditer(rf"^set liberty\({corner},\w+\) \{{([^}}]*)\}}", text, re.M):
        files += match.group(1).split()
    macros = re.search(r"^set macro_libs \{([^}]*)\}", text, re.M)
    if not files or not macros:
        raise CheckError(f"{files_tcl} names no Liberty file of {corner} or no macro library")
    return files + macros.group(1).split()


def read_cells(paths, needed):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"Liberty file {path} is missing")
        text = Path(path).read_text(errors="replace")
        for match in cell_header.finditer(text):
            name = match.group(1)
            if name in needed and name not in cells:
                cells[name] = Cell(parse_group(text, match.start(), path), path)
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

verilog_token = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=])
  | (?P<other>.)
""", re.X | re.S)

declarations = {"input", "output", "inout", "wire"}


class Netlist:
    """One flat module: bits joined into nets, ports and cell pins."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text(errors="replace")
        self.tokens = []
        for match in verilog_token.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.error(match.start())
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value, match.start()))
        self.tokens.append(("end", "", len(self.text)))
        self.index = 0
        self.widths = {}
        self.directions = {}
        self.parent = []
        self.bit_ids = {}
        self.instances = []
        self.parse()

    def error(self, position):
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"unparsed netlist line {line} of {self.path}")

    def peek(self):
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.tokens[self.index]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.error(token[2])
        self.index += 1
        return token[1]

    def integer(self):
        token = self.peek()
        if token[0] != "number" or not token[1].isdigit():
            self.error(token[2])
        self.index += 1
        return int(token[1])

    # Bits and nets

    def bit(self, key):
        number = self.bit_ids.get(key)
        if number is None:
            number = len(self.parent)
            self.bit_ids[key] = number
            self.parent.append(number)
        return number

    def net(self, number):
        root = number
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[number] != root:
            self.parent[number], number = root, self.parent[number]
        return root

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.parent[second] = first

    def vector_bits(self, name, position):
        if name not in self.widths:
            self.error(position)
        width = self.widths[name]
        if width is None:
            return [self.bit((name, None))]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [self.bit((name, index)) for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value, position = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.index += 1
            width = int(value.split("'")[0]) if "'" in value else 32
            return [None] * width
        name = self.take(kind="name")
        if self.peek()[1] != "[":
            return self.vector_bits(name, position)
        self.take("[")
        high = self.integer()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        if self.widths.get(name, None) is None:
            self.error(position)
        step = -1 if high >= low else 1
        return [self.bit((name, index)) for index in range(high, low + step, step)]

    # Statements

    def parse(self):
        self.take("module")
        self.module = self.take(kind="name")
        self.take("(")
        while self.peek()[1] != ")":
            self.take(kind="name")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            kind, value, position = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in declarations:
                self.declaration()
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.error(position)
                for target, source in zip(left, right):
                    if target is None:
                        self.error(position)
                    if source is not None:
                        self.join(target, source)
            elif kind == "name":
                self.instance()
            else:
                self.error(position)

        if self.peek()[0] != "end":
            self.error(self.peek()[2])

    def declaration(self):
        direction = self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take(kind="name")
            self.widths[name] = width
            if direction != "wire":
                self.directions[name] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        cell_type = self.take(kind="name")
        name = self.take(kind="name")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell_type, name, pins))


# ----------------------------------------------------------------------------
# Reset synchronizers in the RTL
# ----------------------------------------------------------------------------

# Registers are named after the wires that they drive, so the last flop of a
# synchronizer carries the name of the net at its output port, not that of
# the instance.
def synchronizer_registers(design_json):
    design = json.loads(Path(design_json).read_text())
    base = Path(design_json).parent
    sources = {}
    for name in design["files"]:
        path = Path(name) if Path(name).is_file() else base / name
        if not path.is_file():
            raise CheckError(f"source {name} of {design_json} is missing")
        sources[name] = re.sub(r"//[^\n]*", "", path.read_text())

    outputs = set()
    for text in sources.values():
        module = re.search(rf"\bmodule\s+{synchronizer_module}\b(.*?)\);", text, re.S)
        if module:
            outputs = set(re.findall(r"\boutput\s+(?:logic\s+)?(\w+)", module.group(1)))
    if not outputs:
        raise CheckError(f"module {synchronizer_module} is not found in the sources of {design_json}")

    prefixes = set()
    names = set()
    for text in sources.values():
        for match in re.finditer(rf"\b{synchronizer_module}\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
            prefixes.add(match.group(1) + ".")
            for port, net in re.findall(r"\.(\w+)\s*\(\s*([\w\[\]:]*)\s*\)", match.group(2)):
                if port in outputs and net:
                    names.add(net)
    if not prefixes:
        raise CheckError(f"no instance of {synchronizer_module} in the sources of {design_json}")
    return prefixes, names


def register_name(instance):
    name = instance.split("$")[0] or instance
    return re.sub(r"\[\d+\]$", "", name)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?",
                        default=os.path.join(os.environ.get("BUILD", "build/flow"), "1_synth.v"))
    parser.add_argument("--tech", help="technology set-up of the build (default: tech/ beside the netlist)")
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()

    started = time.time()
    netlist_path = Path(arguments.netlist)
    tech = Path(arguments.tech) if arguments.tech else netlist_path.parent / "tech"
    if not netlist_path.is_file() or netlist_path.stat().st_size == 0:
        raise CheckError(f"{netlist_path} is missing (make synth)")

    prefixes, synchronizer_nets = synchronizer_registers(arguments.design)
    netlist = Netlist(netlist_path)
    needed = {cell_type for cell_type, _, _ in netlist.instances}
    cells = read_cells(liberty_files(tech), needed)
    unknown = sorted(needed - set(cells))
    if unknown:
        raise CheckError(f"no Liberty cell for {', '.join(unknown)}")

    # Sinks and drivers by net
    sinks = defaultdict(list)
    drivers = {}
    for number, (cell_type, name, pins) in enumerate(netlist.instances):
        cell = cells[cell_type]
        for pin, bits in pins.items():
            if pin not in cell.pins:
                raise CheckError(f"{name} connects {pin}, which {cell_type} does not have")
            for offset, bit in enumerate(bits):
                if bit is None:
                    continue
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                net = netlist.net(bit)
                if cell.pins[pin] == "input":
                    sinks[net].append((number, pin, label))
                else:
                    drivers.setdefault((number, pin), []).append(net)

    port_bits = defaultdict(list)
    for port, direction in netlist.directions.items():
        if direction in ("output", "inout"):
            width = netlist.widths[port]
            keys = [(port, None)] if width is None else \
                [(port, index) for index in range(min(width), max(width) + 1)]
            for key in keys:
                if key in netlist.bit_ids:
                    label = port if key[1] is None else f"{port}[{key[1]}]"
                    port_bits[netlist.net(netlist.bit_ids[key])].append((port, label))

    # Forward walk from each reset pin
    endpoints = []
    for reset in reset_ports:
        if netlist.directions.get(reset) != "input" or (reset, None) not in netlist.bit_ids:
            raise CheckError(f"{reset} is not a one-bit input of {netlist.module}")
        start = netlist.net(netlist.bit_ids[(reset, None)])
        seen = {start}
        queue = [start]
        cells_crossed = 0
        while queue:
            net = queue.pop()
            for port, label in port_bits.get(net, []):
                endpoints.append((reset, port, port, label, "output port", port in allowed_ports))
            for number, pin, label in sinks.get(net, []):
                cell_type, name, _ = netlist.instances[number]
                cell = cells[cell_type]
                role = cell.roles[pin]
                if role == "input":
                    cells_crossed += 1
                else:
                    register = register_name(name)
                    synchronizer = register in synchronizer_nets or \
                        any(register.startswith(prefix) for prefix in prefixes)
                    allowed = (role == "clear" and synchronizer) or \
                        (role == "data" and pin == "D" and cell.kind == "flip-flop" and
                         (synchronizer or register in allowed_data_registers))
                    endpoints.append((reset, register, name, label, f"{cell.kind} {role}", allowed))
                for output in cell.arcs.get(pin, []):
                    for driven in drivers.get((number, output), []):
                        if driven not in seen:
                            seen.add(driven)
                            queue.append(driven)
        print(f"{reset}: {len(seen)} nets and {cells_crossed} combinational pins crossed")
        if not any(entry[0] == reset and entry[4] == "flip-flop clear" and entry[5] for entry in endpoints):
            raise CheckError(f"{reset} reaches the clear of no reset synchronizer flop")

    # Endpoints by register and pin
    groups = defaultdict(int)
    for reset, register, _, label, role, allowed in endpoints:
        pin = "-" if role == "output port" else re.sub(r"\[\d+\]$", "", label)
        groups[(allowed, reset, register, pin, role)] += 1

    print()
    print(f"{'reset':<12} {'register, gate or port':<48} {'pin':<8} {'kind':<20} {'count':>6}  allowed")
    for key, count in sorted(groups.items(), key=lambda item: (not item[0][0], item[0][1:])):
        allowed, reset, register, pin, role = key
        print(f"{reset:<12} {register:<48} {pin:<8} {role:<20} {count:>6}  {'yes' if allowed else 'no'}")
    print()

    # Verdict, clock-gate enables named first
    bad = [entry for entry in endpoints if not entry[5]]
    seconds = time.time() - started
    if bad:
        kinds = defaultdict(int)
        for entry in bad:
            kinds[entry[4]] += 1
        names = sorted({(entry[4] != "clock gate enable", entry[1],
                         "" if entry[4] == "output port" else " " + re.sub(r"\[\d+\]$", "", entry[3]))
                        for entry in bad})
        listed = ", ".join(name + pin for _, name, pin in names[:5]) + (", ..." if len(names) > 5 else "")
        fail(f"{len(bad)} endpoints of {len({entry[1] for entry in bad})} registers, gates or ports take a reset "
             f"assertion without a clock edge ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}): "
             f"{listed} ({seconds:.0f} s)")
    print(f"RESET ASSERTION PASS: {len(endpoints)} endpoints of {' and '.join(reset_ports)}, "
          f"all in the synchronizers, the port gates and the entry-row data, {seconds:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, KeyError) as error:
        fail(str(error))
