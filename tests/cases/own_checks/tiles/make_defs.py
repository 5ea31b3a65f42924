#!/usr/bin/env python3
import os

HERE = os.path.dirname(os.path.abspath(__file__))
DBU = 1000
ROW = 3.78
DIE = (300.0, 200.0)
LOGIC_TILES = [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1)]   # tile (2, 1) stays empty

WIDTH = {"sg13g2_dfrbp_1": 13.92, "sg13g2_nand2_1": 1.92, "sg13g2_decap_4": 1.92, "sg13g2_decap_8": 3.36,
         "sg13g2_fill_8": 3.84}


def build(starved_tile=None, spares_from_x=None):
    components = []

    def place(name, master, x, y, orient):
        components.append(f"- {name} {master} + PLACED ( {round(x * DBU)} {round(y * DBU)} ) {orient} ;")
        return x + WIDTH[master]

    for column, row in LOGIC_TILES:
        starved = (column, row) == starved_tile
        for line in range(26):
            y = row * 100.0 + line * ROW
            orient = "FS" if line % 2 else "N"
            x = column * 100.0 + 2.0
            tag = f"t{column}{row}_r{line}"
            x = place(f"u_{tag}_flop0", "sg13g2_dfrbp_1", x, y, orient)
            x = place(f"u_{tag}_flop1", "sg13g2_dfrbp_1", x, y, orient)
            for gate in range(3):
                x = place(f"u_{tag}_gate{gate}", "sg13g2_nand2_1", x, y, orient)
            if not starved:
                x = place(f"decap_{tag}_0", "sg13g2_decap_8", x, y, orient)
                x = place(f"decap_{tag}_1", "sg13g2_decap_8", x, y, orient)
            elif line % 4 == 0:
                x = place(f"decap_{tag}_0", "sg13g2_decap_4", x, y, orient)
            spare_allowed = spares_from_x is None or x < spares_from_x
            if line % 2 == 0 and spare_allowed:
                x = place(f"spare_{tag}_gate", "sg13g2_nand2_1", x, y, orient)
            if line % 8 == 0 and spare_allowed:
                x = place(f"spare_{tag}_flop", "sg13g2_dfrbp_1", x, y, orient)
            while x < column * 100.0 + 96.0:
                x = place(f"fill_{tag}_{int(x)}", "sg13g2_fill_8", x, y, orient)

    lines = [
        f"# Written by {os.path.basename(__file__)}",
        "VERSION 5.8 ;",
        "DIVIDERCHAR \"/\" ;",
        "BUSBITCHARS \"[]\" ;",
        "DESIGN tiles ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {round(DIE[0] * DBU)} {round(DIE[1] * DBU)} ) ;",
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        "END DESIGN",
    ]
    return "\n".join(lines) + "\n"


CASES = {
    "good.def": build(),
    "decap_starved.def": build(starved_tile=(1, 1)),
    "no_spares.def": build(spares_from_x=100.0),
}

for file_name, text in CASES.items():
    with open(os.path.join(HERE, file_name), "w") as handle:
        handle.write(text)
