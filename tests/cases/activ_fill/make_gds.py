#!/usr/bin/env python3
import os
import sys

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
NWELL = (31, 0)


def block(layout, name, width, height, activ_width):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*NWELL)).insert(kdb.DBox(0, 0, width, height))
    cell.shapes(layout.layer(*ACTIV)).insert(kdb.DBox(1, 1, 1 + activ_width, height - 1))
    cell.shapes(layout.layer(*GATPOLY)).insert(kdb.DBox(width - 21, 1, width - 1, height - 1))
    return cell


def write(path, top_name, die, block_width, activ_width):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    part = block(layout, "block", block_width, die, activ_width)
    top.insert(kdb.DCellInstArray(part.cell_index(), kdb.DTrans(0, 0)))
    top.shapes(layout.layer(189, 4)).insert(kdb.DBox(0, 0, die, die))
    layout.write(path)


output = sys.argv[1]
os.makedirs(output, exist_ok=True)

# Half of the die free: filler brings Activ from 10% to about 45%.
write(os.path.join(output, "half_free.gds"), "pampero", 100.0, 50.0, 10.0)

# A block over 95% of the die with 10% Activ leaves too little room.
write(os.path.join(output, "crowded.gds"), "pampero", 100.0, 95.0, 10.0)

# The top cell has another name.
write(os.path.join(output, "other_top.gds"), "other", 100.0, 50.0, 10.0)
