#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_LEF = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")

SWAPPED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}


class InputError(Exception):
    pass


# LEF AND DEF

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        macro = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = words[1].rstrip(";")
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def def_statements(text, section):
    start = text.find(f"\n{section} ")
    if start < 0:
        return []
    end = text.find(f"\nEND {section}", start)
    if end < 0:
        raise InputError(f"DEF section {section} has no end")
    body = text[text.find(";", start) + 1:end]
    return [statement.split() for statement in body.split(";") if statement.strip()]


def read_def(path, lef_paths):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    sizes, classes = read_lef_sizes(lef_paths)

    dbu = None
    die = None
    for line in text.splitlines():
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            points = [float(word) for word in words[1:] if word != ";"]
            xs = points[0::2]
            ys = points[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
    if dbu is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    die = tuple(value / dbu for value in die)

    instances = []
    unknown = set()
    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = index
        if status is None:
            continue
        x = float(words[status + 2]) / dbu
        y = float(words[status + 3]) / dbu
        orient = words[status + 5]
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        block = classes.get(master, "CORE") in ("BLOCK", "PAD", "RING", "COVER")
        instances.append((name, master, block, (x, y, x + width, y + height)))
    if unknown:
        raise InputError("masters not in any LEF: " + " ".join(sorted(unknown)))
    return die, instances


# OPENROAD DATABASE

def read_odb(path):
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise InputError(f"cannot read {path}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    die = (die_box.xMin() / dbu, die_box.yMin() / dbu, die_box.xMax() / dbu, die_box.yMax() / dbu)
    instances = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        box = inst.getBBox()
        outline = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        instances.append((inst.getName(), master.getName(), master.isBlock() or master.isPad(), outline))
    return die, instances


# TILES

def tile_shares(die, instances, tile, args):
    columns = max(1, int((die[2] - die[0]) / tile + 0.999999))
    rows = max(1, int((die[3] - die[1]) / tile + 0.999999))
    cell_area = [[0.0] * rows for _ in range(columns)]
    decap_area = [[0.0] * rows for _ in range(columns)]
    spare_area = [[0.0] * rows for _ in range(columns)]

    for name, master, block, (x0, y0, x1, y1) in instances:
        if block or fnmatch.fnmatch(master, args.fill_cells):
            continue
        is_decap = fnmatch.fnmatch(master, args.decap_cells)
        leaf = name.replace("\\", "").split("/")[-1]
        is_spare = fnmatch.fnmatch(name, args.spare) or fnmatch.fnmatch(leaf, args.spare)
        first_column = max(0, int((x0 - die[0]) // tile))
        last_column = min(columns - 1, int((x1 - die[0]) // tile))
        first_row = max(0, int((y0 - die[1]) // tile))
        last_row = min(rows - 1, int((y1 - die[1]) // tile))
        for column in range(first_column, last_column + 1):
            left = die[0] + column * tile
            overlap_x = min(x1, left + tile) - max(x0, left)
            if overlap_x <= 0:
                continue
            for row in range(first_row, last_row + 1):
                bottom = die[1] + row * tile
                overlap_y = min(y1, bottom + tile) - max(y0, bottom)
                if overlap_y <= 0:
                    continue
                area = overlap_x * overlap_y
                cell_area[column][row] += area
                if is_decap:
                    decap_area[column][row] += area
                if is_spare:
                    spare_area[column][row] += area

    tiles = []
    for column in range(columns):
        for row in range(rows):
            left = die[0] + column * tile
            bottom = die[1] + row * tile
            right = min(left + tile, die[2])
            top = min(bottom + tile, die[3])
            if cell_area[column][row] <= args.floor / 100.0 * (right - left) * (top - bottom):
                continue
            tiles.append(((left, bottom, right, top), cell_area[column][row],
                          decap_area[column][row], spare_area[column][row]))
    return tiles


def judge(label, tiles, index, minimum):
    if not tiles:
        print(f"{label}: no tile of placed logic")
        return False
    shares = [(100.0 * tile[index] / tile[1], tile[0]) for tile in tiles]
    misses = [share for share in shares if share[0] < minimum]
    worst, (left, bottom, right, top) = min(shares)
    verdict = "FAIL" if misses else "pass"
    print(f"{label}: {len(tiles)} tiles, {len(misses)} under {minimum:g}%, worst {worst:.2f}% "
          f"in ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f}) um: {verdict}")
    return not misses


def main():
    parser = argparse.ArgumentParser(description="Decap and spare share of cell area in every tile of placed logic.")
    parser.add_argument("database", help="placed or routed .odb, or a DEF")
    parser.add_argument("--lef", action="append", help="LEF for a DEF's masters (default: the kit's cells)")
    parser.add_argument("--decap-cells", default="sg13g2_decap_*")
    parser.add_argument("--fill-cells", default="sg13g2_fill_*")
    parser.add_argument("--spare", default="spare*", help="instance name pattern of spare cells")
    parser.add_argument("--decap-tile", type=float, default=100.0)
    parser.add_argument("--decap-min", type=float, default=8.0, help="percent")
    parser.add_argument("--spare-tile", type=float, default=150.0)
    parser.add_argument("--spare-min", type=float, default=2.0, help="percent")
    parser.add_argument("--floor", type=float, default=10.0,
                        help="percent of a tile's area in cells that makes it placed logic")
    args = parser.parse_args()

    try:
        if args.database.endswith(".odb"):
            die, instances = read_odb(args.database)
        else:
            die, instances = read_def(args.database, args.lef or [KIT_LEF])
    except InputError as error:
        print(f"CHECK TILES FAIL: {error}")
        return 2

    print(f"{args.database}: {len(instances)} placed instances, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
    decap_ok = judge(f"decap in {args.decap_tile:g} um tiles",
                     tile_shares(die, instances, args.decap_tile, args), 2, args.decap_min)
    spare_ok = judge(f"spares in {args.spare_tile:g} um tiles",
                     tile_shares(die, instances, args.spare_tile, args), 3, args.spare_min)
    if decap_ok and spare_ok:
        print("CHECK TILES PASS")
        return 0
    print("CHECK TILES FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
