#!/usr/bin/env python3
import argparse
import sys
import time

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

ACTIV = [(1, 0), (1, 20)]
ACTIV_FILLER = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY = [(5, 0), (5, 22)]
FRONT_END = [(1, 0), (1, 20), (1, 22), (5, 0), (5, 22), (6, 0), (7, 0), (7, 21), (14, 0),
             (26, 0), (28, 0), (31, 0), (32, 0), (46, 0), (46, 21)]

# Kit rules AFil.a, AFil.a1, AFil.b and the largest keep-out of AFil.c to
# AFil.i (1.5 um to PWell:block edges)
FILLER_SIZE = 4.0
FILLER_PITCH = 5.1
KEEP_OUT = 1.5
DIE_MARGIN = 1.0
WINDOW = 800.0
WINDOW_MIN = 0.25
WINDOW_MAX = 0.65
GLOBAL_MAX = 0.55
GATPOLY_MIN = 0.15


class InputError(Exception):
    pass


def region_of(cell, layout, layers):
    region = kdb.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(cell.begin_shapes_rec(index))
    return region


def holds_front_end(cell, layout, cache):
    if cell.cell_index() not in cache:
        indexes = [layout.find_layer(layer, datatype) for layer, datatype in FRONT_END]
        cache[cell.cell_index()] = any(
            index is not None and not cell.begin_shapes_rec(index).at_end() for index in indexes)
    return cache[cell.cell_index()]


# DENSITY BY WINDOW
# Areas are summed over tiles of half a window, so each window of the kit's
# density rule is four tiles.

class TileAreas(kdb.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(ix, iy)] = value


def densities(layout, top, threads):
    die = top.bbox()
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(WINDOW / 2, WINDOW / 2)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    activ = TileAreas()
    poly = TileAreas()
    for name, layers, receiver in (("activ", ACTIV + [ACTIV_FILLER], activ), ("poly", GATPOLY, poly)):
        inputs = []
        for number, (layer, datatype) in enumerate(layers):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                processor.input(f"{name}{number}", top.begin_shapes_rec(index))
                inputs.append(f"{name}{number}")
        processor.output(f"{name}_area", receiver)
        if inputs:
            union = f"({' + '.join(inputs)})"
            # _tile is nil when the die takes a single tile
            processor.queue(f"_output({name}_area, (_tile ? {union} & _tile : {union}).merged.area)")
        else:
            processor.queue(f"_output({name}_area, 0)")
    processor.execute("Activ and GatPoly density")

    die_area = die.area()
    tile = round(WINDOW / 2 / layout.dbu)
    columns = max(ix for ix, _ in activ.areas) + 1
    rows = max(iy for _, iy in activ.areas) + 1
    windows = []
    for ix in range(max(columns - 1, 1)):
        for iy in range(max(rows - 1, 1)):
            box = kdb.Box(die.left + ix * tile, die.bottom + iy * tile,
                          die.left + (ix + 2) * tile, die.bottom + (iy + 2) * tile) & die
            area = sum(activ.areas.get((ix + dx, iy + dy), 0) for dx in (0, 1) for dy in (0, 1))
            windows.append((area / box.area(), box))
    return (sum(activ.areas.values()) / die_area, sum(poly.areas.values()) / die_area, windows)


def main():
    parser = argparse.ArgumentParser(description="Activ filler for the top level's GDS")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--min-density", type=float, default=0.36,
                        help="fail when global Activ density ends below this")
    parser.add_argument("--tile", type=float, default=500.0)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    start = time.time()
    layout = kdb.Layout()
    try:
        layout.read(args.input)
    except RuntimeError as error:
        raise InputError(f"cannot read {args.input}: {error}")
    top = layout.cell(args.top)
    if top is None:
        raise InputError(f"no cell {args.top} in {args.input}")
    if layout.find_layer(*ACTIV[0]) is None and layout.find_layer(*ACTIV_FILLER) is None:
        raise InputError(f"{args.input} holds no Activ")
    dbu = layout.dbu
    die = top.bbox()

    before_activ, before_poly, _ = densities(layout, top, args.threads)
    print(f"before: Activ {100 * before_activ:.2f}%, GatPoly {100 * before_poly:.2f}%")

    # KEEP-OUT
    # Every instance that holds front-end layers is kept out with its whole
    # box. Vias and the router's metal fill hold none.
    cache = {}
    devices = kdb.Region()
    for instance in top.each_inst():
        if holds_front_end(instance.cell, layout, cache):
            devices.insert(instance.bbox())
    devices.merge()

    keep_out = devices.sized(round(KEEP_OUT / dbu))
    nofill = layout.find_layer(*ACTIV_NOFILL)
    if nofill is not None:
        keep_out += kdb.Region(top.begin_shapes_rec(nofill))
    own_front_end = kdb.Region()
    for layer, datatype in FRONT_END:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            own_front_end.insert(top.shapes(index))
    keep_out += own_front_end.sized(round(KEEP_OUT / dbu))
    fill_area = kdb.Region(die.enlarged(-round(DIE_MARGIN / dbu))) - keep_out

    # FILL IN TILES
    filler = layout.create_cell(f"{args.top}_ACTIV_FILL")
    inset = round((FILLER_PITCH - FILLER_SIZE) / 2 / dbu)
    pitch = round(FILLER_PITCH / dbu)
    filler.shapes(layout.layer(*ACTIV_FILLER)).insert(kdb.Box(inset, inset, pitch - inset, pitch - inset))
    cell_box = kdb.Box(0, 0, pitch, pitch)
    step = round(args.tile / dbu)
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            part = fill_area & kdb.Region(kdb.Box(x, y, x + step, y + step))
            if part.is_empty():
                continue
            top.fill_region(part, filler.cell_index(), cell_box, None, None, kdb.Vector(), None)
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == filler.cell_index())
    added = placed * FILLER_SIZE * FILLER_SIZE
    print(f"filler placed: {placed} squares of {FILLER_SIZE} um, {added:.0f} um2 in {fill_area.area() * dbu * dbu:.0f} um2 free")

    layout.write(args.output)

    # CHECK
    activ, poly, windows = densities(layout, top, args.threads)
    low = min(windows, key=lambda item: item[0])
    high = max(windows, key=lambda item: item[0])
    print(f"after: Activ {100 * activ:.2f}%, GatPoly {100 * poly:.2f}%")
    print(f"Activ in {WINDOW:.0f} um windows: {100 * low[0]:.1f}% at {low[1].to_dtype(dbu)} "
          f"to {100 * high[0]:.1f}% at {high[1].to_dtype(dbu)}")
    print(f"run time {time.time() - start:.0f} s")
    faults = []
    if activ < args.min_density:
        faults.append(f"global Activ {100 * activ:.2f}% under {100 * args.min_density:.2f}%")
    if activ > GLOBAL_MAX:
        faults.append(f"global Activ {100 * activ:.2f}% over {100 * GLOBAL_MAX:.0f}%")
    if low[0] < WINDOW_MIN or high[0] > WINDOW_MAX:
        faults.append("Activ window density outside 25% to 65%")
    if poly < GATPOLY_MIN:
        faults.append(f"global GatPoly {100 * poly:.2f}% under {100 * GATPOLY_MIN:.0f}%")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("ACTIV FILL PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)
