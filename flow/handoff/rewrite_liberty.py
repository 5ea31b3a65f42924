#!/usr/bin/env python3
import argparse
import re
import sys

# The timing model writer puts one statement on a line: a group opens with
# '{' at the end of its line and closes with a lone '}'.
GROUP = re.compile(r'^(\s*)(\w+)\s*\((.*)\)\s*\{$')
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


class Group:
    def __init__(self, indent, kind, name, header):
        self.indent = indent
        self.kind = kind
        self.name = name.strip().strip('"')
        self.header = header
        self.children = []

    def lines(self):
        yield self.header
        for child in self.children:
            yield from child.lines() if isinstance(child, Group) else [child]
        yield self.indent + "}"

    def groups(self, kind):
        return [child for child in self.children if isinstance(child, Group) and child.kind == kind]

    def attribute(self, name):
        for child in self.children:
            if isinstance(child, str):
                match = re.match(rf'^\s*{name}\s*:\s*"?([^";]*)"?\s*;?\s*$', child)
                if match:
                    return match.group(1).strip()
        return None


def parse(text, path):
    top = Group("", "file", path, "")
    stack = [top]
    for number, line in enumerate(text.splitlines(), 1):
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2), match.group(3), line)
            stack[-1].children.append(group)
            stack.append(group)
        elif line.strip() == "}":
            if len(stack) == 1:
                sys.exit(f"{path}:{number}: '}}' without a group")
            stack.pop()
        else:
            stack[-1].children.append(line)
    if len(stack) != 1:
        sys.exit(f"{path}: group {stack[-1].kind} ({stack[-1].name}) is not closed")
    return top


def read_clock_tree(path):
    # One line a clock: name, port, then 'ideal', 'none' or the register
    # count with min rise, min fall, max rise and max fall.
    ports = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) == 3 and words[2] in ("ideal", "none"):
                ports[words[1]] = words[2]
            elif len(words) == 7:
                ports[words[1]] = dict(zip(("min_rise", "min_fall", "max_rise", "max_fall"), words[3:]))
            else:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
    return ports


def tree_group(indent, kind, rise, fall):
    inner = indent + "  "
    return [
        f"{indent}timing() {{",
        f"{inner}timing_sense : positive_unate;",
        f"{inner}timing_type : {kind};",
        f"{inner}cell_rise(scalar) {{",
        f'{inner}  values("{rise}");',
        f"{inner}}}",
        f"{inner}cell_fall(scalar) {{",
        f'{inner}  values("{fall}");',
        f"{inner}}}",
        f"{indent}}}",
    ]


def pg_group(indent, name, kind):
    return [
        f'{indent}pg_pin("{name}") {{',
        f"{indent}  pg_type : {kind};",
        f'{indent}  voltage_name : "{name}";',
        f"{indent}}}",
    ]


def rewrite(top, clock_tree, power, ground, path):
    libraries = top.groups("library")
    if len(libraries) != 1:
        sys.exit(f"{path}: {len(libraries)} library groups")
    library = libraries[0]

    # VOLTAGE MAP
    voltage = library.attribute("nom_voltage")
    if voltage is None:
        sys.exit(f"{path}: no nom_voltage")
    library.children = [child for child in library.children
                        if not (isinstance(child, str) and re.match(r"^\s*voltage_map\b", child))]
    place = next(index for index, child in enumerate(library.children)
                 if isinstance(child, str) and re.match(r"^\s*nom_voltage\b", child))
    indent = re.match(r"^(\s*)", library.children[place]).group(1)
    library.children[place + 1:place + 1] = [f"{indent}voltage_map ({power}, {float(voltage):.2f});",
                                             f"{indent}voltage_map ({ground}, 0.00);"]

    for cell in library.groups("cell"):
        # SUPPLY PINS
        supplies = {power: "primary_power", ground: "primary_ground"}
        found = set()
        children = []
        for child in cell.children:
            if isinstance(child, Group) and child.kind in ("pin", "pg_pin") and child.name in supplies:
                children += pg_group(child.indent, child.name, supplies[child.name])
                found.add(child.name)
            else:
                children.append(child)
        missing = sorted(set(supplies) - found)
        if missing:
            sys.exit(f"{path}: cell {cell.name} has no pin {', '.join(missing)}")
        cell.children = children

        # CLOCK TREE PATHS
        for pin in cell.groups("pin"):
            timings = pin.groups("timing")
            tree = [timing for timing in timings if timing.attribute("timing_type") in TREE_TYPES]
            if pin.attribute("clock") != "true" and not tree:
                continue
            if pin.name not in clock_tree:
                sys.exit(f"{path}: clock pin {pin.name} has no measured clock arrival")
            pin.children = [child for child in pin.children if child not in tree]
            measured = clock_tree[pin.name]
            if isinstance(measured, dict):
                indent = tree[0].indent if tree else pin.indent + "  "
                for bound in ("min", "max"):
                    pin.children += tree_group(indent, f"{bound}_clock_tree_path",
                                               measured[f"{bound}_rise"], measured[f"{bound}_fall"])
                print(f"{pin.name}: clock tree paths set to the measured arrival "
                      f"({measured['min_rise']} to {measured['max_rise']} ns rising)")
            else:
                print(f"{pin.name}: clock tree paths left out, the clock is {measured} at the registers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock-tree", required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    with open(args.source) as file:
        top = parse(file.read(), args.source)
    rewrite(top, read_clock_tree(args.clock_tree), args.power, args.ground, args.source)
    text = "\n".join(line for child in top.children
                     for line in (child.lines() if isinstance(child, Group) else [child]))
    with open(args.target, "w") as file:
        file.write(text + "\n")


if __name__ == "__main__":
    main()
