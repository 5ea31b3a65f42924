#!/usr/bin/env python3
import sys


def root(parent, node):
    top = node
    while top in parent:
        top = parent[top]
    while node != top:
        parent[node], node = top, parent[node]
    return top


def clean(names, node):
    base, _, pin = node.partition(":")
    name = names.get(base, base).replace("\\", "")
    return f"{name}/{pin}" if pin else name


def open_nets(path):
    names = {}
    found = []
    section = None
    net = None
    pins = []
    parent = {}
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            first = fields[0]
            if first == "*NAME_MAP":
                section = "names"
            elif first in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif first == "*D_NET":
                section, net, pins, parent = "net", fields[1], [], {}
            elif first in ("*CONN", "*CAP"):
                section = first
            elif first == "*RES":
                section = "res"
            elif first == "*END":
                # A net with two pins or more and no resistor counts too
                groups = {}
                for pin in pins:
                    groups.setdefault(root(parent, pin), []).append(pin)
                if len(pins) >= 2 and len(groups) > 1:
                    main = max(groups.values(), key=len)
                    cut = [pin for pin in pins if pin not in main]
                    found.append([clean(names, net)] + [clean(names, pin) for pin in cut])
                section = None
            elif section == "names" and len(fields) >= 2:
                names[first] = fields[1]
            elif section == "*CONN" and first in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "res" and len(fields) >= 3:
                a, b = root(parent, fields[1]), root(parent, fields[2])
                if a != b:
                    parent[a] = b
    return sorted(found)


if __name__ == "__main__":
    # One line a net: its name, then the pins off its largest resistor tree
    for net in open_nets(sys.argv[1]):
        print(" ".join(net))
