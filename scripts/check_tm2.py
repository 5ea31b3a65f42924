#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_LAYERS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


class InputError(Exception):
    pass


# LAYER NUMBERS FROM THE KIT

def kit_layers(path, layer_name):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the layer properties {path}: {error}")
    found = []
    for properties in tree.iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match and name in (f"{layer_name}.drawing", f"{layer_name}.pin"):
            found.append((int(match.group(1)), int(match.group(2))))
    if not found:
        raise InputError(f"{layer_name} is not in {path}")
    return found


# GDS

def read_gds(path, layers, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    region = kdb.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += kdb.Region(top.begin_shapes_rec(index))
    return region.merged(), layout.dbu, top.name


# DEF SPECIAL AND SIGNAL WIRING

def read_def(path, layer_name):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise InputError(f"{path} has no UNITS")
    dbu = 1.0 / int(units.group(1))

    region = kdb.Region()
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"\n{section}\s+\d+\s*;(.*?)\nEND {section}", text, re.S)
        if not body:
            continue
        special = section == "SPECIALNETS"
        for statement in body.group(1).split(";"):
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            add_wiring(tokens, layer_name, special, region)
    return region.merged(), dbu, os.path.basename(path)


def add_wiring(tokens, layer_name, special, region):
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            index += 2
            if token == "SHIELD":
                index += 1
            width = None
            if special and index < len(tokens) and tokens[index].isdigit():
                width = int(tokens[index])
                index += 1
            points = []
            while index < len(tokens) and tokens[index] != "NEW":
                if tokens[index] == "+":
                    if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                        continue
                    break
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index += 3
                elif tokens[index] == "RECT" and layer == layer_name:
                    x0, y0, x1, y1 = (int(tokens[index + offset]) for offset in (2, 3, 4, 5))
                    last = points[-1] if points else (0, 0)
                    region.insert(kdb.Box(last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                    index += 7
                else:
                    index += 1
            if layer == layer_name and width and len(points) > 1:
                # Special wires end flush with their end points unless an extension is given.
                region.insert(kdb.Path([kdb.Point(*point) for point in points], width, 0, 0).polygon())
        elif token == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == layer_name:
            x0, y0, x1, y1 = (int(tokens[index + offset]) for offset in (3, 4, 5, 6))
            region.insert(kdb.Box(x0, y0, x1, y1))
            index += 8
        else:
            index += 1


# TM2.bR

def check(region, dbu):
    half = round(WIDE_UM / 2 / dbu)
    wide = region.sized(-half).sized(half)

    # Shielding is off because every wide line also lies in the full region, and its own
    # copy would otherwise hide its neighbours. Each pair then comes back once from each side.
    pairs = region.separation_check(wide, round(SPACE_UM / dbu), False, kdb.Metrics.Projection,
                                    None, round(RUN_UM / dbu) + 1, None, False)
    unique = {}
    for pair in pairs.each():
        ends = sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))
                      for edge in (pair.first, pair.second))
        unique.setdefault(tuple(ends), pair)
    return wide, list(unique.values())


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines (TM2.bR).")
    parser.add_argument("layout", help="GDS, or a DEF with TopMetal2 wiring")
    parser.add_argument("--top", help="top cell of a GDS with more than one")
    parser.add_argument("--layer-name", default="TopMetal2")
    parser.add_argument("--layer-properties", default=KIT_LAYERS)
    args = parser.parse_args()

    try:
        if args.layout.lower().endswith(".def"):
            region, dbu, name = read_def(args.layout, args.layer_name)
        else:
            layers = kit_layers(args.layer_properties, args.layer_name)
            region, dbu, name = read_gds(args.layout, layers, args.top)
    except InputError as error:
        print(f"CHECK TM2 FAIL: {error}")
        return 2

    if region.is_empty():
        print(f"CHECK TM2 FAIL: {name} has no {args.layer_name} shape")
        return 2

    wide, pairs = check(region, dbu)
    print(f"{name}: {region.count()} {args.layer_name} shapes, {wide.count()} wider than {WIDE_UM:g} um")
    for pair in pairs:
        box = pair.bbox()
        distance = pair.distance() * dbu
        run = min(pair.first.length(), pair.second.length()) * dbu
        centre = box.center()
        print(f"TM2.bR: {distance:.3f} um apart over {run:.1f} um at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um")
    if pairs:
        print(f"CHECK TM2 FAIL: TM2.bR violations: {len(pairs)}")
        return 1
    print("CHECK TM2 PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
