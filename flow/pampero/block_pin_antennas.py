"""Discharge paths for the top's nets into sector and table input pins.

The top's own antenna rounds (check_antennas) work from the routed database,
where the gate behind a sector's or an SRAM table's input pin has no area,
so they never treat those nets. A gate discharges only through a diode or a
driver's diffusion that the metal etched so far already joins: while Metal2
is etched, a diode that only Metal3 joins does not help. This script walks
every top net that ends at such an input pin. For each metal from Metal2 up
it takes the part of the net that layers up to that metal join to the pin;
where that part holds no diode and no standard-cell output, the metal's area
in it counts. A pin whose summed area is over the limit (um2) gets a
sg13g2_antennanp in a free site under a vertical Metal2 wire of the lowest
such part that has one, with its pin under that wire, so that Metal2 joins
it to the net.

Usage (openroad -python):
  block_pin_antennas.py ODB --report FILE [--plan FILE] [--limit UM2]
The report lists every pin over the limit; the plan is Tcl that
pin_diodes.tcl sources (one pin_diode call per diode).
"""
import argparse
import sys

import odb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
LEVEL = {name: 2 * i for i, name in enumerate(METALS)}
LEVEL.update({name: 2 * i + 1 for i, name in enumerate(CUTS)})
METAL2 = LEVEL["Metal2"]
DIODE = "sg13g2_antennanp"
# The diode's pin spans 0.57 to 2.68 um in height (1.10 to 3.21 um in a
# flipped row). The router reached it on the Metal2 track 0.96 um from the
# cell's left edge, so a vertical wire must pass there over the pin's whole
# height. Under a horizontal wire the track 0.48 um from the left edge meets
# the pin at every height; where no row lies under the wire (the halo of a
# table), a row up to REACH away is taken, and a short Metal2 wire along
# that track joins the diode.
PIN_X = 960
PIN_X_ACROSS = 480
PIN_Y = {"R0": (570, 2680), "MX": (1100, 3210)}
MARGIN = 200
REACH = 22000


def wire_boxes(wire):
    out = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        item = odb.dbWirePathShape()
        while itr.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    out.append((LEVEL[box.getTechLayer().getName()], x + box.xMin(), y + box.yMin(),
                                x + box.xMax(), y + box.yMax()))
            else:
                out.append((LEVEL[shape.getTechLayer().getName()], shape.xMin(), shape.yMin(),
                            shape.xMax(), shape.yMax()))
    return out


def iterm_boxes(iterm):
    inst = iterm.getInst()
    bbox = inst.getBBox()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"block_pin_antennas: {inst.getName()} has orientation {orient}")
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    out = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in LEVEL:
                continue
            x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            if orient in ("MX", "R180"):
                y0, y1 = height - y1, height - y0
            if orient in ("MY", "R180"):
                x0, x1 = width - x1, width - x0
            out.append((LEVEL[layer.getName()], bbox.xMin() + x0, bbox.yMin() + y0,
                        bbox.xMin() + x1, bbox.yMin() + y1))
    return out


def touch(a, b):
    return abs(a[0] - b[0]) <= 1 and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def part(pins, shapes, top):
    """Shapes that layers up to level top join to the pins."""
    members = [p for p in pins if p[0] <= top]
    seen = set()
    frontier = list(members)
    while frontier:
        here = frontier.pop()
        for index, shape in enumerate(shapes):
            if index not in seen and shape[0] <= top and touch(here, shape):
                seen.add(index)
                frontier.append(shape)
                members.append(shape)
    return members


class Sites:
    """Free sites of the rows, with every placed cell and planned diode held."""

    def __init__(self, block, diode):
        self.rows = []
        self.taken = {}
        for row in block.getRows():
            x, y = row.getOrigin()
            self.rows.append((y, x, row.getSite().getWidth(), row.getBBox().xMax(), row.getOrient()))
            self.taken.setdefault(y, [])
        self.rows.sort()
        self.height = diode.getHeight()
        self.width = diode.getWidth()
        for inst in block.getInsts():
            if not inst.isPlaced():
                continue
            box = inst.getBBox()
            for y, taken in self.taken.items():
                if box.yMin() < y + self.height and y < box.yMax():
                    taken.append((box.xMin(), box.xMax()))

    def free(self, left, y, origin, step, end):
        if (left - origin) % step or left < origin or left + self.width > end:
            return False
        return not any(a < left + self.width and left < b for a, b in self.taken[y])

    def under(self, wire):
        """Free sites whose diode pin lies under a wire."""
        _, x0, y0, x1, y1 = wire
        spots = []
        for y, origin, step, end, orient in self.rows:
            low, high = PIN_Y.get(orient, (None, None))
            if low is None:
                continue
            if y1 - y0 >= x1 - x0:
                left = (x0 + x1) // 2 - PIN_X
                gap = max(0, y0 - (y + low), (y + high) - y1)
                if gap <= REACH and self.free(left, y, origin, step, end):
                    spots.append((gap, left, y, orient))
                continue
            middle = (y0 + y1) // 2
            gap = max(0, y + low + MARGIN - middle, middle - (y + high - MARGIN))
            if gap > REACH:
                continue
            first = origin + max(0, -(-(x0 + MARGIN - PIN_X_ACROSS - origin) // step)) * step
            for left in range(first, x1 - MARGIN - PIN_X_ACROSS + 1, step):
                if self.free(left, y, origin, step, end):
                    spots.append((gap, left, y, orient))
        return spots

    def take(self, x, y):
        self.taken[y].append((x, x + self.width))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--limit", type=float, default=10.0)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    diode = db.findMaster(DIODE)
    if diode is None:
        sys.exit(f"block_pin_antennas: no master {DIODE}")
    dbu = block.getDbUnitsPerMicron()
    sites = Sites(block, diode) if args.plan else None

    pins = 0
    over = []
    plan = []
    unplaced = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        targets = [t for t in net.getITerms() if t.isInputSignal() and t.getInst().getMaster().isBlock()]
        if not targets:
            continue
        shapes = wire_boxes(net.getWire()) if net.getWire() else []
        discharge = []
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if not master.isBlock() and (iterm.isOutputSignal() or master.getName().startswith("sg13g2_antenna")):
                discharge += iterm_boxes(iterm)
        planned = False
        for target in targets:
            pins += 1
            pin = iterm_boxes(target)
            total = 0.0
            areas = []
            parts = []
            for metal in METALS[1:]:
                top = LEVEL[metal]
                members = part(pin, shapes, top)
                if any(touch(d, m) for d in discharge for m in members):
                    continue
                area = sum((s[3] - s[1]) * (s[4] - s[2]) for s in members if s[0] == top) / dbu / dbu
                total += area
                if area:
                    areas.append(f"{metal} {area:.2f}")
                parts.append((top, members))
            if total <= args.limit:
                continue
            name = f"{target.getInst().getName()}/{target.getMTerm().getName()}"
            over.append((total, net.getName(), name, ", ".join(areas)))
            if sites is None or planned:
                continue
            # The lowest part that has a free site under one of its wires
            # takes the diode: at the site nearest under a wire, and of
            # those the one nearest the pin.
            spot = None
            px = sum(p[1] + p[3] for p in pin) // (2 * len(pin))
            py = sum(p[2] + p[4] for p in pin) // (2 * len(pin))
            for top, members in parts:
                spots = []
                for wire in members:
                    if wire[0] % 2 == 0 and wire[0] >= METAL2:
                        spots += sites.under(wire)
                if spots:
                    spot = min(spots, key=lambda s: (s[0], abs(s[1] + PIN_X - px) + abs(s[2] - py)))[1:]
                    break
            if spot is None:
                unplaced.append(name)
                continue
            sites.take(spot[0], spot[1])
            plan.append(f"pin_diode {{{net.getName()}}} {spot[0]} {spot[1]} {spot[2]}")
            planned = True

    over.sort(key=lambda r: -r[0])
    with open(args.report, "w") as report:
        report.write(f"# input pins of sectors and tables: {pins}\n")
        report.write(f"# pins with over {args.limit:g} um2 of metal that no diode or driver discharges: {len(over)}\n")
        for total, net, name, areas in over:
            report.write(f"{total:8.2f}  {name}  {net}  ({areas})\n")
        if args.plan:
            report.write(f"# diodes planned: {len(plan)}; pins without a free site near their wires: {len(unplaced)}\n")
            for name in unplaced:
                report.write(f"# no site: {name}\n")
    if args.plan:
        with open(args.plan, "w") as out:
            out.write("".join(line + "\n" for line in plan))
    print(f"block_pin_antennas: {pins} pins, {len(over)} over {args.limit:g} um2"
          + (f", {len(plan)} diodes planned, {len(unplaced)} without a site" if args.plan else "")
          + (f", worst {over[0][0]:.2f} um2 at {over[0][2]}" if over else ""))


if __name__ == "__main__":
    main()
