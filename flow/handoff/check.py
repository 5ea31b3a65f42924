#!/usr/bin/env python3
import argparse
import hashlib
import json
import mmap
import os
import re
import struct
import sys


class ViewError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")


# INPUTS

def check_inputs(args):
    faults = []
    for path in args.judged + args.present + args.derived:
        if not os.path.isfile(path):
            faults.append(f"missing input {path}")
        elif os.path.getsize(path) == 0:
            faults.append(f"empty input {path}")
    if faults:
        return faults

    try:
        report = json.loads(read_text(args.report))
        recorded = report["inputs"]
    except (ValueError, KeyError, ViewError) as error:
        return [f"cannot read the sign-off report {args.report}: {error}"]
    print(f"sign-off of {report.get('name', '?')}: {report.get('verdict', '?')} ({args.report})")

    # A layout or view is judged by content against the report, so a file
    # rebuilt after sign-off is refused even with the same name.
    root = os.path.abspath(args.root)
    for path in args.judged:
        key = os.path.relpath(os.path.abspath(path), root)
        if key not in recorded:
            faults.append(f"{key} is not among the inputs of {args.report}")
        elif sha256(path) != recorded[key]:
            faults.append(f"{key} differs from the file that sign-off judged ({args.report})")

    if args.derived:
        layout = os.path.getmtime(args.newer_than)
        for path in args.derived:
            if os.path.getmtime(path) < layout:
                faults.append(f"{path} is older than {args.newer_than}")
    return faults


# LIBERTY
# The writer puts one statement on a line: a group opens with '{' at the
# end of its line, closes with a lone '}', and everything else ends in ';'.

GROUP = re.compile(r'^(\w+)\s*\((.*)\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text.strip().strip('"')


def read_liberty(path):
    top = Group("file", path)
    stack = [top]
    pending = ""
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), read_text(path), flags=re.S)
    for number, raw in enumerate(text.splitlines(), 1):
        line = pending + raw.strip()
        pending = ""
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        if not line:
            continue
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), unquote(match.group(2)))
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if line == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}:{number}: '}}' without a group")
            stack.pop()
            continue
        match = COMPLEX.match(line) or SIMPLE.match(line)
        if not match:
            raise ViewError(f"{path}:{number}: cannot parse '{line}'")
        stack[-1].attributes.setdefault(match.group(1), []).append(match.group(2).strip())
    if len(stack) != 1:
        raise ViewError(f"{path}: group {stack[-1].kind} ({stack[-1].name}) is not closed")
    return top


def liberty_cell(path, level):
    libraries = read_liberty(path).children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    cells = [cell for cell in libraries[0].children("cell") if cell.name == level]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {level}")
    return libraries[0], cells[0]


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            direction = pin.attributes.get("direction") or group.attributes.get("direction") or ["?"]
            pins[pin.name] = (direction[0], pin)
    return pins


def numbers(values):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", " ".join(values))]


def clock_to_output(cell):
    arcs = {}
    for name, (direction, pin) in liberty_pins(cell).items():
        for timing in pin.children("timing"):
            kind = unquote(timing.attributes.get("timing_type", ["combinational"])[0])
            if kind not in ("rising_edge", "falling_edge"):
                continue
            related = unquote(timing.attributes.get("related_pin", ["?"])[0])
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    arcs[(name, related, kind, table.kind)] = numbers(table.attributes.get("values", []))
    return arcs


# NETLIST AND LEF

def netlist_ports(path, level):
    text = read_text(path)
    start = re.search(rf"^\s*module\s+{re.escape(level)}\b", text, re.M)
    if not start:
        raise ViewError(f"{path}: no module {level}")
    end = text.find("endmodule", start.end())
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
    for direction, high, low, name in declaration.findall(text, start.end(), end):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for index in range(int(low), int(high) + step, step):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ViewError(f"{path}: module {level} declares no port")
    return ports


def lef_pins(path, level):
    pins = {}
    macro = False
    pin = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] == level
        elif not macro:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": "?", "use": "SIGNAL"}
        elif pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == level:
                macro = False
    if not pins:
        raise ViewError(f"{path}: no pins of macro {level}")
    signals = {name: pin["direction"].lower() for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin["use"] for name, pin in pins.items() if name not in signals}
    return signals, supplies


def compare_ports(view, pins, ports):
    faults = []
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing:
        faults.append(f"{view}: {len(missing)} netlist ports have no pin ({', '.join(missing[:5])})")
    if extra:
        faults.append(f"{view}: {len(extra)} pins are no netlist port ({', '.join(extra[:5])})")
    turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
    if turned:
        faults.append(f"{view}: {len(turned)} pins differ in direction from the netlist "
                      f"({', '.join(f'{name} {pins[name]}' for name in turned[:5])})")
    return faults


# SUPPLIES AND CLOCK TREE

CORNER_VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
PG_TYPE = {"POWER": "primary_power", "GROUND": "primary_ground"}


def check_supplies(name, library, cell, supplies, voltage):
    faults = []
    signals = sorted(supply for supply in supplies if supply in liberty_pins(cell))
    if signals:
        faults.append(f"{name}: supplies as signal pins ({', '.join(signals)})")
    groups = {group.name: group for group in cell.children("pg_pin")}
    if not groups:
        return faults + [f"{name}: no pg_pin groups"]

    maps = {}
    for value in library.attributes.get("voltage_map", []):
        words = [word.strip() for word in value.split(",")]
        if len(words) == 2:
            maps[unquote(words[0])] = float(words[1])
    for supply, use in sorted(supplies.items()):
        group = groups.get(supply)
        if group is None:
            faults.append(f"{name}: no pg_pin {supply}")
            continue
        kind = unquote(group.attributes.get("pg_type", ["?"])[0])
        if kind != PG_TYPE[use]:
            faults.append(f"{name}: pg_pin {supply} has pg_type {kind}, not {PG_TYPE[use]}")
        rail = unquote(group.attributes.get("voltage_name", [supply])[0])
        expected = voltage if use == "POWER" else 0.0
        if rail not in maps:
            faults.append(f"{name}: no voltage_map for {rail}")
        elif expected is not None and abs(maps[rail] - expected) > 1e-6:
            faults.append(f"{name}: voltage_map {rail} is {maps[rail]:.2f} V, not {expected:.2f} V")
    return faults


def read_clock_tree(path):
    measured = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) == 3 and words[2] in ("ideal", "none"):
            measured[words[1]] = words[2]
        elif len(words) == 7:
            measured[words[1]] = dict(zip(("min rise", "min fall", "max rise", "max fall"), map(float, words[3:])))
        else:
            raise ViewError(f"{path}: cannot read '{line.strip()}'")
    if not measured:
        raise ViewError(f"{path}: no clock")
    return measured


# The clock tree paths must be the clock arrival at the registers measured
# with the model, or absent where the clock reaches no register through a
# tree (ideal clocks, or no register).
def check_clock_tree(name, cell, measured, tree_name):
    faults = []
    clocks = set()
    for pin_name, (_, pin) in sorted(liberty_pins(cell).items()):
        tree = {}
        for timing in pin.children("timing"):
            kind = unquote(timing.attributes.get("timing_type", ["?"])[0])
            if kind.endswith("_clock_tree_path"):
                tree.setdefault(kind.split("_")[0], []).append(timing)
        if unquote(pin.attributes.get("clock", ["false"])[0]) != "true" and not tree:
            continue
        clocks.add(pin_name)
        if pin_name not in measured:
            faults.append(f"{name}: clock pin {pin_name} is not measured in {tree_name}")
            continue
        if not isinstance(measured[pin_name], dict):
            if tree:
                faults.append(f"{name}: {pin_name} has clock tree paths, but its clock is "
                              f"{measured[pin_name]} at the registers ({tree_name})")
            continue
        differences = []
        for key, value in measured[pin_name].items():
            bound, edge = key.split()
            timings = tree.get(bound, [])
            if len(timings) != 1 or unquote(timings[0].attributes.get("timing_sense", ["?"])[0]) != "positive_unate":
                differences.append(f"{len(timings)} {bound}_clock_tree_path groups")
                continue
            tables = timings[0].children(f"cell_{edge}")
            found = numbers(tables[0].attributes.get("values", [])) if len(tables) == 1 else []
            if len(found) != 1:
                differences.append(f"no {bound}_clock_tree_path {edge} value")
            elif abs(found[0] - value) > 0.0005:
                differences.append(f"{bound}_clock_tree_path {edge} {found[0]:.3f} ns, measured {value:.3f} ns")
        if differences:
            faults.append(f"{name}: {pin_name} clock tree paths differ from {tree_name} in {len(differences)} of 4 "
                          f"values (first {differences[0]})")
    unused = sorted(set(measured) - clocks)
    if unused:
        faults.append(f"{name}: measured clocks on no clock pin of the model ({', '.join(unused)})")
    return faults


# VIEWS

def gds_has_structure(path, level):
    name = level.encode()
    if len(name) % 2:
        name += b"\0"
    record = struct.pack(">HH", 4 + len(name), 0x0606) + name
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return data[:4] == b"\x00\x06\x00\x02" and data.find(record) >= 0


def check_views(args):
    level = args.level
    folder = args.folder
    path = lambda name: os.path.join(folder, name)
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in args.corners]
    names += [f"{level}_{corner}_clock_tree.txt" for corner in args.corners]
    names += [f"{level}_{corner}.spef" for corner in args.corners]
    names += [f"{level}_{mode}.sdc" for mode in args.modes]
    faults = []
    for name in names:
        if not os.path.isfile(path(name)):
            faults.append(f"missing view {name}")
        elif os.path.getsize(path(name)) == 0:
            faults.append(f"empty view {name}")
    if faults:
        return faults

    if not gds_has_structure(path(f"{level}.gds"), level):
        faults.append(f"{level}.gds: not a GDS file with a structure {level}")

    ports = netlist_ports(path(f"{level}.v"), level)
    signals, supplies = lef_pins(path(f"{level}.lef"), level)
    faults += compare_ports(f"{level}.lef", signals, ports)

    for corner in args.corners:
        name = f"{level}_{corner}.spef"
        with open(path(name)) as file:
            head = file.read(2000)
        if not re.search(rf'^\*DESIGN\s+"{re.escape(level)}"', head, re.M):
            faults.append(f"{name}: not a SPEF of {level}")

    for mode in args.modes:
        name = f"{level}_{mode}.sdc"
        text = read_text(path(name))
        if not re.search(r"^create_clock\b", text, re.M):
            faults.append(f"{name}: creates no clock")
        if re.search(r"^\s*source\b", text, re.M) or re.search(r"""[\s{"\[]/(?:opt|work|var|tmp|home|usr)/""", text):
            faults.append(f"{name}: refers to a file on this machine")

    # Clock to output at each corner. A fast view that took another corner's
    # delays would pass the timing of the chip with its hold misses hidden.
    arcs = {}
    for corner in args.corners:
        name = f"{level}_{corner}.lib"
        library, cell = liberty_cell(path(name), level)
        # Supplies given as signal pins have a message of their own.
        pins = {pin: direction for pin, (direction, _) in liberty_pins(cell).items() if pin not in supplies}
        faults += compare_ports(name, pins, ports)
        faults += check_supplies(name, library, cell, supplies, CORNER_VOLTAGE.get(corner))
        if corner not in CORNER_VOLTAGE:
            faults.append(f"{name}: no supply voltage known for the corner {corner}")
        tree_name = f"{level}_{corner}_clock_tree.txt"
        faults += check_clock_tree(name, cell, read_clock_tree(path(tree_name)), tree_name)
        arcs[corner] = clock_to_output(cell)
        if not arcs[corner]:
            faults.append(f"{name}: no clock-to-output arc")
            continue
        values = [value for table in arcs[corner].values() for value in table]
        print(f"{name}: {len(arcs[corner])} clock-to-output tables, {min(values):.3f} to {max(values):.3f} ns")
    if "slow" in arcs and "fast" in arcs and arcs["slow"] and arcs["fast"]:
        slow, fast = arcs["slow"], arcs["fast"]
        unmatched = sorted(set(slow) ^ set(fast))
        if unmatched:
            faults.append(f"{len(unmatched)} clock-to-output arcs are not in both the slow and the fast view "
                          f"({', '.join(' '.join(arc) for arc in unmatched[:3])})")
        slower = [arc for arc in sorted(set(slow) & set(fast))
                  if len(slow[arc]) != len(fast[arc]) or any(f >= s for f, s in zip(fast[arc], slow[arc]))]
        if slower:
            arc = slower[0]
            faults.append(f"clock to output at fast not below slow in {len(slower)} of {len(slow)} tables "
                          f"(first {arc[0]} {arc[3]}: fast {fast[arc][0]:.3f}, slow {slow[arc][0]:.3f} ns)")
        elif arcs.get("typ"):
            typical = arcs["typ"]
            outside = [arc for arc in sorted(slow) if arc not in typical or len(typical[arc]) != len(slow[arc])
                       or any(not f < t < s for f, t, s in zip(fast[arc], typical[arc], slow[arc]))]
            if outside:
                arc = outside[0]
                faults.append(f"clock to output at typ not between fast and slow in {len(outside)} of {len(slow)} tables "
                              f"(first {arc[0]} {arc[3]})")
    return faults


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs")
    inputs.add_argument("--report", required=True)
    inputs.add_argument("--root", default=".")
    inputs.add_argument("--judged", nargs="*", default=[])
    inputs.add_argument("--present", nargs="*", default=[])
    inputs.add_argument("--derived", nargs="*", default=[])
    inputs.add_argument("--newer-than")
    views = commands.add_parser("views")
    views.add_argument("folder")
    views.add_argument("--level", required=True)
    views.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    views.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    args = parser.parse_args()
    if args.command == "inputs" and args.derived and not args.newer_than:
        parser.error("--derived needs --newer-than")

    label = "HANDOFF INPUTS" if args.command == "inputs" else "HANDOFF VIEWS"
    try:
        faults = check_inputs(args) if args.command == "inputs" else check_views(args)
    except ViewError as error:
        faults = [str(error)]
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{label} {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
