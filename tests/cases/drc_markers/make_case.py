#!/usr/bin/env python3
import os
import sys

import klayout.db as kdb
import klayout.rdb as krdb

METAL2 = (10, 0)  # drawing layer in the kit's layer map
BOUNDARY = (189, 0)

TOP = "case_top"
CELL = "sector"


def write_markers(path, markers):
    database = krdb.ReportDatabase("markers")
    database.top_cell_name = TOP
    cell = database.create_cell(TOP)
    for rule, box in markers:
        category = database.category_by_path(rule) or database.create_category(rule)
        item = database.create_item(cell.rdb_id(), category.rdb_id())
        item.add_value(kdb.DPolygon(box))
    database.save(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # LAYOUT
    layout = kdb.Layout()
    layout.dbu = 0.001
    metal2 = layout.layer(*METAL2)
    boundary = layout.layer(*BOUNDARY)
    sector = layout.create_cell(CELL)
    sector.shapes(boundary).insert(kdb.DBox(0, 0, 50, 60))
    sector.shapes(metal2).insert(kdb.DBox(10, 10, 10.2, 30))
    top = layout.create_cell(TOP)

    # The mirrored placement puts the wire at x 110 to 110.2, y 170 to 190.
    placement = kdb.DCplxTrans(1, 0, True, 100, 200)
    top.insert(kdb.DCellInstArray(sector.cell_index(), placement))
    stub = kdb.DBox(110.0, 189.9, 110.3, 190.2)
    isolated = kdb.DBox(120.0, 180.0, 120.3, 180.3)
    top.shapes(metal2).insert(stub)
    top.shapes(metal2).insert(isolated)
    layout.write(os.path.join(folder, "case.gds"))

    # MARKERS
    write_markers(os.path.join(folder, "explained.lyrdb"), [("M2.d", stub)])
    write_markers(os.path.join(folder, "mixed.lyrdb"), [("M2.d", stub), ("M2.d", isolated)])
    write_markers(os.path.join(folder, "unknown_rule.lyrdb"), [("M2.b", isolated)])


if __name__ == "__main__":
    main()
