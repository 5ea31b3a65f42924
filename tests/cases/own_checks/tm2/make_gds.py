#!/usr/bin/env python3
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "../../../../scripts"))

import check_tm2
from check_tm2 import kdb

output = sys.argv[1]
os.makedirs(output, exist_ok=True)
layer, datatype = check_tm2.kit_layers(check_tm2.KIT_LAYERS, "TopMetal2")[0]

for case in ("clean", "close_straps"):
    region, dbu, _ = check_tm2.read_def(os.path.join(HERE, f"{case}.def"), "TopMetal2")
    layout = kdb.Layout()
    layout.dbu = dbu
    top = layout.create_cell(f"tm2_{case}")
    top.shapes(layout.layer(layer, datatype)).insert(region)
    layout.write(os.path.join(output, f"{case}.gds"))
