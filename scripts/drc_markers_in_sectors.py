#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.rdb as krdb

KLAYOUT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_MAP = os.path.join(KLAYOUT_TECH, "sg13g2.map")

# The minimum areas are read from the kit's extra-rule deck, the one that
# sign-off runs as its extra rules, where each M<n>.d rule is an
# ext_with_area check on the metal outside the seal ring.
EXTRA_DECK = os.path.join(KLAYOUT_TECH, "drc", "rule_decks", "sg13g2_maximal.drc")

RULE_LAYERS = {
    "M1.d": "Metal1",
    "M2.d": "Metal2",
    "M3.d": "Metal3",
    "M4.d": "Metal4",
    "M5.d": "Metal5",
    "TM1.d": "TopMetal1",
}

ORIENTATIONS = {"r0": "R0", "r90": "R90", "r180": "R180", "r270": "R270", "m0": "MX", "m45": "MXR90", "m90": "MY", "m135": "MYR90"}

EXPLAINED = "sector wire cut at the black box"
UNEXPLAINED = "not explained"


class InputError(Exception):
    pass


# KIT DATA
def read_layer_map(path):
    layers = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise InputError(f"cannot read the kit's layer map {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purposes, layer, datatype = fields
        if "NET" in purposes.split(","):
            layers[name] = (int(layer), int(datatype))
    return layers


def read_minimum_areas(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read the kit's extra-rule deck {path}: {error}")
    pattern = re.compile(
        r"(\w+?)_outside_EdgeSeal\.ext_with_area\(\[\[\"<\",\s*([0-9.]+)\.um2\]\]\)\s*"
        r"end\.\(\)\.output\(\"([^\"]+)\"")
    minimum = {}
    for match in pattern.finditer(text):
        layer, area, rule = match.group(1), float(match.group(2)), match.group(3)
        minimum[rule] = (layer, area)
    return minimum


# MARKER FILES
def read_markers(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"marker file {path} does not exist")
    database = krdb.ReportDatabase("markers")
    try:
        database.load(path)
    except Exception as error:
        raise InputError(f"cannot read marker file {path}: {error}")
    if database.top_cell_name != top_name:
        raise InputError(f"{path} was written for top cell '{database.top_cell_name}', not '{top_name}'")

    markers = []
    for index, item in enumerate(database.each_item()):
        category = database.category_by_id(item.category_id())
        cell = database.cell_by_id(item.cell_id())
        polygons = []
        problems = []
        for value in item.each_value():
            if value.is_polygon():
                polygons.append(value.polygon())
            elif value.is_box():
                polygons.append(kdb.DPolygon(value.box()))
            elif value.is_string() or value.is_float():
                continue
            else:
                problems.append("a value that is not a polygon or box")
        if cell is None or cell.name() != top_name:
            problems.append(f"marked in cell '{cell.name() if cell else '?'}', not in the top cell")
        if not polygons:
            problems.append("no polygon or box")
        markers.append({
            "file": os.path.basename(path),
            "number": index + 1,
            "rule": category.name(),
            "polygons": polygons,
            "problems": problems,
        })
    return markers


# SECTOR PLACEMENTS
def placements(layout, cell_index, top_index):
    if cell_index == top_index:
        return [(kdb.ICplxTrans(), [])]
    result = []
    for parent in layout.cell(cell_index).each_parent_inst():
        instance = parent.child_inst()
        name = ""
        for value in instance.properties().values():
            if isinstance(value, str):
                name = value
        for above, names in placements(layout, parent.parent_cell_index(), top_index):
            for member in instance.cell_inst.each_cplx_trans():
                result.append((above * member, names + [name]))
    return result


def describe_trans(trans, dbu):
    code = trans.to_s().split()[0]
    return f"({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f}) {ORIENTATIONS.get(code, code)}"


def find_sectors(layout, top_index, sector_index):
    sector_box = layout.cell(sector_index).bbox()
    sectors = []
    for trans, names in placements(layout, sector_index, top_index):
        sectors.append({"trans": trans, "outline": sector_box.transformed(trans), "names": names})
    sectors.sort(key=lambda sector: (sector["outline"].left, sector["outline"].bottom))
    for number, sector in enumerate(sectors):
        given = "/".join(name for name in sector["names"] if name)
        sector["label"] = given if given else f"#{number}"
    return sectors


# SHAPES AROUND A MARKER
def touching_shapes(layout, cell_index, layer, search_box, marker_region, trans, skip_cell=None):
    iterator = kdb.RecursiveShapeIterator(layout, layout.cell(cell_index), layer, search_box, False)
    if skip_cell is not None:
        iterator.unselect_cells([skip_cell])
    shapes = []
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            polygon = shape.polygon.transformed(trans * iterator.trans())
            if not kdb.Region(polygon).interacting(marker_region).is_empty():
                shapes.append((polygon, iterator.cell().name))
        iterator.next()
    return shapes


def micron_box(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})"


def analyse(marker, layout, top_index, sector_index, sectors, layers, minimum):
    dbu = layout.dbu
    rule = marker["rule"]
    result = {"marker": marker, "box": "-", "area": "-", "sector": "-",
              "top": [], "inside": [], "merged": "-", "verdict": UNEXPLAINED, "reason": ""}

    layer_name = RULE_LAYERS.get(rule)
    if layer_name is None:
        result["reason"] = f"rule {rule} cannot be classified"
        return result
    if rule not in minimum:
        result["reason"] = f"the kit's extra-rule deck has no minimum area for {rule}"
        return result
    deck_layer, minimum_area = minimum[rule]
    if deck_layer != layer_name:
        result["reason"] = f"the kit's deck checks {rule} on {deck_layer}, not {layer_name}"
        return result
    if layer_name not in layers:
        result["reason"] = f"the kit's layer map has no drawing layer for {layer_name}"
        return result
    if marker["problems"]:
        result["reason"] = "cannot place the marker: " + ", ".join(marker["problems"])
        return result

    marker_region = kdb.Region()
    for polygon in marker["polygons"]:
        marker_region.insert(polygon.to_itype(dbu))
    marker_region.merge()
    box = marker_region.bbox()
    result["box"] = micron_box(box, dbu)
    result["area"] = f"{sum(polygon.area() for polygon in marker['polygons']):.4f}"

    layer = layout.find_layer(*layers[layer_name])
    if layer is None:
        result["reason"] = f"the GDS has no {layer_name} layer {layers[layer_name]}"
        return result

    top_shapes = touching_shapes(layout, top_index, layer, box, marker_region, kdb.ICplxTrans(), sector_index)
    result["top"] = top_shapes

    near = [sector for sector in sectors if sector["outline"].touches(box)]
    sector_shapes = []
    places = []
    for sector in near:
        place = "inside" if sector["outline"].contains(box.p1) and sector["outline"].contains(box.p2) else "on edge"
        places.append(f"{sector['label']} {describe_trans(sector['trans'], dbu)} {place}")
        search = box.transformed(sector["trans"].inverted())
        for polygon, cell in touching_shapes(layout, sector_index, layer, search, marker_region, sector["trans"]):
            sector_shapes.append((polygon, f"{sector['label']}:{cell}"))
    result["inside"] = sector_shapes
    result["sector"] = "; ".join(places) if places else "outside every sector"

    if not top_shapes and not sector_shapes:
        result["reason"] = f"cannot place the marker: no {layer_name} shape in the GDS under it"
        return result

    # Only the shapes that touch the marker are merged. The merged area is a
    # lower bound of the true connected shape, so it can only under-explain.
    merged = kdb.Region([polygon for polygon, _ in top_shapes + sector_shapes]).merged()
    sector_region = kdb.Region([polygon for polygon, _ in sector_shapes])
    best = None
    for polygon in merged.overlapping(marker_region).each():
        area = polygon.area() * dbu * dbu
        from_sector = not kdb.Region(polygon).interacting(sector_region).is_empty()
        if best is None or (from_sector, area) > best:
            best = (from_sector, area)
    if best is None:
        result["reason"] = "no merged shape overlaps the marker"
        return result

    from_sector, area = best
    result["merged"] = f"{area:.4f}"
    if not from_sector:
        result["reason"] = "the merged shape holds no sector shape"
    elif area < minimum_area:
        result["reason"] = f"merged area is under the minimum of {minimum_area} um2"
    else:
        result["verdict"] = EXPLAINED
        result["reason"] = f"merged area at least the minimum of {minimum_area} um2"
    return result


# REPORT
def print_table(results, dbu):
    header = ("marker", "rule", "box (um)", "area", "sector (origin, orientation)", "top", "sector", "merged", "verdict")
    rows = []
    for result in results:
        marker = result["marker"]
        rows.append((f"{marker['file']}:{marker['number']}", marker["rule"], result["box"], result["area"],
                     result["sector"], str(len(result["top"])), str(len(result["inside"])), result["merged"],
                     result["verdict"]))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    for row, result in zip(rows, results):
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        for polygon, cell in result["top"]:
            print(f"    top     {cell:24s} {micron_box(polygon.bbox(), dbu)} {polygon.area() * dbu * dbu:.4f} um2")
        for polygon, cell in result["inside"]:
            print(f"    sector  {cell:24s} {micron_box(polygon.bbox(), dbu)} {polygon.area() * dbu * dbu:.4f} um2")
        if result["reason"]:
            print(f"    note    {result['reason']}")


def main():
    parser = argparse.ArgumentParser(description="Place minimum-area DRC markers against the hardened cells of a top GDS.")
    parser.add_argument("gds", help="the top's final filled GDS, with the hardened cells in it")
    parser.add_argument("lyrdb", nargs="+", help="KLayout marker databases of the top")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--cell", required=True, help="hardened cell name (sector)")
    arguments = parser.parse_args()

    try:
        layers = read_layer_map(LAYER_MAP)
        minimum = read_minimum_areas(EXTRA_DECK)
        if not minimum:
            raise InputError(f"no minimum-area rule found in {EXTRA_DECK}")

        if not os.path.isfile(arguments.gds):
            raise InputError(f"GDS {arguments.gds} does not exist")
        layout = kdb.Layout()
        try:
            layout.read(arguments.gds)
        except Exception as error:
            raise InputError(f"cannot read GDS {arguments.gds}: {error}")
        top = layout.cell(arguments.top)
        if top is None:
            raise InputError(f"GDS has no cell '{arguments.top}'")
        sector = layout.cell(arguments.cell)
        if sector is None:
            raise InputError(f"GDS has no cell '{arguments.cell}'")

        markers = []
        for path in arguments.lyrdb:
            markers += read_markers(path, arguments.top)
    except InputError as error:
        print(f"ERROR {error}")
        return 2

    sectors = find_sectors(layout, top.cell_index(), sector.cell_index())
    print(f"{arguments.gds}: top {arguments.top}, {len(sectors)} instances of {arguments.cell}, numbered west to east")
    for item in sectors:
        print(f"  {item['label']:8s} origin {describe_trans(item['trans'], layout.dbu)} bbox {micron_box(item['outline'], layout.dbu)}")
    for rule in sorted(RULE_LAYERS):
        if rule in minimum:
            print(f"  {rule} on {RULE_LAYERS[rule]} {layers.get(RULE_LAYERS[rule], '?')}: minimum {minimum[rule][1]} um2")
        else:
            print(f"  {rule} on {RULE_LAYERS[rule]}: no minimum-area rule in the kit's extra-rule deck")

    results = [analyse(marker, layout, top.cell_index(), sector.cell_index(), sectors, layers, minimum) for marker in markers]
    if results:
        print_table(results, layout.dbu)

    explained = sum(1 for result in results if result["verdict"] == EXPLAINED)
    print(f"MARKERS {len(results)} explained {explained} not explained {len(results) - explained}")
    return 0 if explained == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
