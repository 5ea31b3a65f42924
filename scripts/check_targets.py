#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

SECTOR_SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TABLE_SRAM = "RM_IHPSG13_1P_512x16_c2_bm_bist"
UTIL_LIMIT = 65.0
UTIL_START = 53.0
KEEPOUT_MIN = 1.0
CHAIN_LIMIT = 500
EDGE_TOLERANCE = 2.0
TOP_SOUTH_ORDER = ["s0_strip", "s1_strip", "clu", "res", "s2_strip", "s3_strip"]
TOP_WEST = re.compile(r"^(clk|rst_n|ring_\w+|scan_\w+|test_mode)(\[\d+\])?$")
# The first flop of every synchroniser is named meta in the RTL
SYNC_FIRST_STAGE = re.compile(r"(^|[./])meta([^A-Za-z0-9_]|$)")


class Unreadable(Exception):
    pass


# INPUT READING

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.split() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"cannot read {path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {},
              "pins": {}, "blockages": [], "nets": {}}

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({"x": int(x) / scale, "y": int(y) / scale, "count": int(count_x),
                               "step": int(step_x) / scale})

    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"master": words[2], "placed": False, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component.update(placed=True, x=int(words[index + 2]) / scale,
                                 y=int(words[index + 3]) / scale, orient=words[index + 5])
            elif word == "HALO":
                offset = index + 2 if words[index + 1] == "SOFT" else index + 1
                component["halo"] = [int(value) / scale for value in words[offset:offset + 4]]
        design["components"][words[1]] = component

    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"net": None, "use": "SIGNAL", "direction": "INPUT", "layer": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                pin["x"] = int(words[index + 2]) / scale
                pin["y"] = int(words[index + 3]) / scale
        design["pins"][words[1]] = pin

    for words in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            numbers = [int(word) / scale for word in words[at + 1:] if re.fullmatch(r"-?\d+", word)][:4]
            design["blockages"].append(numbers)

    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        layers = set()
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and position + 1 < len(words):
                layers.add(words[position + 1])
        design["nets"][words[1]] = {"connections": connections, "layers": layers}
    return design


# The database is written out as DEF, and its masters as a LEF-like listing,
# so that both inputs take the same path.
DUMP_TCL = """
read_db {odb}
write_def {def_path}
set out [open {lef_path} w]
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts $out "MACRO [$master getName]"
    puts $out "CLASS [$master getType] ;"
    puts $out "SIZE [expr {{[$master getWidth] / double($dbu)}}] BY [expr {{[$master getHeight] / double($dbu)}}] ;"
    foreach mterm [$master getMTerms] {{
      puts $out "PIN [$mterm getName]"
      puts $out "DIRECTION [$mterm getIoType] ;"
      puts $out "USE [$mterm getSigType] ;"
      puts $out "END [$mterm getName]"
    }}
    puts $out "END [$master getName]"
  }}
}}
close $out
"""


def read_odb(path, work):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}: no such file")
    def_path = os.path.join(work, "design.def")
    lef_path = os.path.join(work, "masters.lef")
    script = os.path.join(work, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP_TCL.format(odb=path, def_path=def_path, lef_path=lef_path))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(def_path):
        raise Unreadable(f"cannot read {path}: openroad failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return read_def(def_path), read_lef([lef_path])


def read_config(path):
    """Plain assignments of a flow's config.mk, with $(NAME) references expanded."""
    text = read_text(path).replace("\\\n", " ")
    flow_dir = os.path.dirname(os.path.abspath(path))
    values = {"DESIGN_CONFIG": os.path.abspath(path), "PROJECT_ROOT": os.path.dirname(os.path.dirname(flow_dir)),
              "PROJECT_DIR": os.path.dirname(os.path.dirname(flow_dir))}
    for key in ("PDK_ROOT", "FLOW_HOME"):
        values[key] = os.environ.get(key, "")

    def expand(value):
        for _ in range(10):
            value = re.sub(r"\$\(abspath \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)", flow_dir, value)
            value = re.sub(r"\$\(dir ([^()]*)\)", lambda m: os.path.dirname(m.group(1).strip()) + "/", value)
            value = re.sub(r"\$\((?:realpath|abspath) ([^()]*)\)",
                           lambda m: os.path.abspath(m.group(1).strip()), value)
            new = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), ""), value)
            if new == value:
                break
            value = new
        return value.strip()

    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*)$", line)
        if match:
            name, operator, value = match.groups()
            if operator == "?=" and name in values:
                continue
            values[name] = expand(value.split("#")[0])
    return values


# CHECKS

class Report:
    def __init__(self):
        self.misses = 0

    def item(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            self.misses += 1

    def note(self, text):
        print(f"note {text}")


def macro_box(design, masters, name):
    component = design["components"][name]
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    return [max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]


def is_empty(box):
    return box[2] <= box[0] + 1e-6 or box[3] <= box[1] + 1e-6


def contains(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and \
        outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def row_box(row, height):
    return [row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height]


def standard_cells(design, masters):
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("CORE") and component["placed"] and \
                not re.search(r"_(fill|decap)_", component["master"]):
            yield name, component, master


def check_utilization(report, design, masters, level, macros, row_height, repaired):
    if level == "sector":
        srams = sorted((macro_box(design, masters, name) for name in macros
                        if design["components"][name]["master"] == SECTOR_SRAM), key=lambda box: box[1])
        if len(srams) != 4:
            report.item(False, f"utilization: expected four SRAMs, found {len(srams)}")
            return
        bands = {"S": (design["die"][1], srams[0][1]), "X": (srams[0][3], srams[1][1]),
                 "Y": (srams[2][3], srams[3][1])}
    else:
        bands = {"top band": (design["die"][1], design["die"][3])}

    for band, (low, high) in bands.items():
        row_area = sum(row["count"] * row["step"] * row_height for row in design["rows"]
                       if low - 1e-6 <= row["y"] and row["y"] + row_height <= high + 1e-6)
        cell_area = sum(master["width"] * master["height"] for _, component, master
                        in standard_cells(design, masters) if low <= component["y"] < high)
        if row_area <= 0:
            report.item(False, f"utilization {band}: no rows between {low:.2f} and {high:.2f} um")
            continue
        percent = 100.0 * cell_area / row_area
        text = f"utilization {band}: {percent:.1f}% ({cell_area:.0f} of {row_area:.0f} um2"
        if repaired:
            report.note(text + f", after repair; the {UTIL_LIMIT:.0f}% limit holds before it)")
            continue
        report.item(percent <= UTIL_LIMIT, text + f", limit {UTIL_LIMIT:.0f}%)")
        if level == "sector" and abs(percent - UTIL_START) > 10.0:
            report.note(f"utilization {band}: {percent:.1f}% is far from the {UTIL_START:.0f}% start")


def check_keepouts(report, design, masters, macros, row_height):
    rows = [row_box(row, row_height) for row in design["rows"]]
    for name in macros:
        box = macro_box(design, masters, name)
        ring = [box[0] - KEEPOUT_MIN, box[1] - KEEPOUT_MIN, box[2] + KEEPOUT_MIN, box[3] + KEEPOUT_MIN]
        covers = list(design["blockages"])
        halo = design["components"][name]["halo"]
        if halo:
            covers.append([box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]])
        bare = [part for part in (overlap(row, ring) for row in rows)
                if not is_empty(part) and not any(contains(cover, part) for cover in covers)]
        report.item(not bare, f"keep-out {name}: " + ("rows are cut or blocked around it" if not bare else
                    f"{len(bare)} rows reach within {KEEPOUT_MIN} um, first at y = {bare[0][1]:.2f}"))


def check_orientation(report, design, masters, level, macros):
    by_master = {}
    for name in macros:
        by_master.setdefault(design["components"][name]["master"], []).append(name)
    if level == "sector":
        expected = {SECTOR_SRAM: ["FS", "N", "FS", "N"]}
    else:
        expected = {"sector": ["N"] * 4, TABLE_SRAM: ["N"] * 2}
    for master, orients in expected.items():
        names = sorted(by_master.get(master, []), key=lambda n: design["components"][n]["y"])
        found = [design["components"][name]["orient"] for name in names]
        report.item(found == orients, f"orientation {master}: {' '.join(found) or 'none'} "
                    f"(south to north, expected {' '.join(orients)}; DEF FS is MX, N is R0)")


def pin_edge(design, pin):
    x0, y0, x1, y1 = design["die"]
    if "x" not in pin:
        return "unplaced"
    edges = {"south": pin["y"] - y0, "north": y1 - pin["y"], "west": pin["x"] - x0, "east": x1 - pin["x"]}
    edge, distance = min(edges.items(), key=lambda item: item[1])
    return edge if distance <= EDGE_TOLERANCE else "inside"


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_pins(report, design, masters, level):
    signal = {name: pin for name, pin in design["pins"].items()
              if pin["use"] not in ("POWER", "GROUND") and not pin["special"]}
    wrong = []
    for name, pin in signal.items():
        if level == "sector":
            wanted = "south"
        elif TOP_WEST.match(name):
            wanted = "west"
        elif any(name.startswith(group + "_") for group in TOP_SOUTH_ORDER):
            wanted = "south"
        else:
            wanted = "no class"
        edge = pin_edge(design, pin)
        if edge != wanted:
            wrong.append(f"{name} on {edge}, wanted {wanted}")
    report.item(not wrong, f"pin sides: {len(signal) - len(wrong)} of {len(signal)} ports on their edge"
                + ("" if not wrong else "; " + ", ".join(wrong[:5])))
    if level != "pampero":
        return

    # South order, each bus LSB first with valid and first after the data
    groups = {group: sorted((pin["x"], name) for name, pin in signal.items()
                            if name.startswith(group + "_") and "x" in pin) for group in TOP_SOUTH_ORDER}
    spans = [(groups[group][0][0], groups[group][-1][0]) for group in TOP_SOUTH_ORDER if groups[group]]
    in_order = len(spans) == len(TOP_SOUTH_ORDER) and all(a[1] < b[0] for a, b in zip(spans, spans[1:]))
    report.item(in_order, "south order: " + ", ".join(TOP_SOUTH_ORDER) + " west to east")
    for group, members in groups.items():
        buses = {}
        for x, name in members:
            buses.setdefault(re.sub(r"\[\d+\]$", "", name), []).append((bit(name), x))
        lsb_first = all([x for _, x in sorted(bits)] == sorted(x for _, x in bits) for bits in buses.values())
        data = [x for bus, bits in buses.items() if bus.endswith("_data") for _, x in bits]
        controls = [x for bus, bits in buses.items() if bus.endswith(("_valid", "_first")) for _, x in bits]
        after = bool(data) and all(x > max(data) for x in controls)
        report.item(lsb_first and after, f"bus order {group}: " +
                    ("LSB first, valid and first after the data" if lsb_first and after else
                     f"LSB first {'yes' if lsb_first else 'no'}, controls after data {'yes' if after else 'no'}"))

    # Each group under its sector, clusters and results at the centre
    for index in range(4):
        name = f"u_sector{index}"
        members = groups[f"s{index}_strip"]
        if name not in design["components"] or not members:
            report.item(False, f"pins under {name}: sector or pins missing")
            continue
        box = macro_box(design, masters, name)
        report.item(box[0] <= members[0][0] and members[-1][0] <= box[2],
                    f"pins under {name}: s{index}_strip from {members[0][0]:.1f} to {members[-1][0]:.1f} um")
    centre = [x for group in ("clu", "res") for x, _ in groups[group]]
    third = (design["die"][2] - design["die"][0]) / 3
    report.item(bool(centre) and third <= min(centre) and max(centre) <= 2 * third,
                f"pins at the centre: clu and res within the middle third of the south edge")


def check_scan(report, design, masters, no_scan):
    scan_flops = {name for name, component in design["components"].items()
                  if "SCD" in masters.get(component["master"], {}).get("pins", {})}
    if not scan_flops:
        message = "scan chains were not checked: the design has no scan flops yet (before scan insertion)"
        if no_scan:
            report.note(message + ", accepted by --no-scan")
        else:
            report.item(False, message)
        return

    loads = {}
    drivers = {}
    for net, data in design["nets"].items():
        for instance, pin in data["connections"]:
            if instance == "PIN":
                direction = "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
            else:
                master = masters[design["components"][instance]["master"]]
                direction = master["pins"].get(pin, {}).get("direction", "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, data in design["nets"].items():
        for instance, pin in data["connections"]:
            net_of[(instance, pin)] = net

    def inputs_of(instance):
        pins = masters[design["components"][instance]["master"]]["pins"]
        return [pin for pin, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]

    def outputs_of(instance):
        pins = masters[design["components"][instance]["master"]]["pins"]
        return [pin for pin, info in pins.items() if info["direction"] == "OUTPUT"]

    def clock_roots(instance):
        roots = set()
        pending = [net_of.get((instance, "CLK"))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for source, pin in drivers.get(net, []):
                if source == "PIN":
                    roots.add(pin)
                elif "CLK" in masters[design["components"][source]["master"]]["pins"]:
                    pending.append(net_of.get((source, "CLK")))
                else:
                    pending.extend(net_of.get((source, p)) for p in inputs_of(source))
        return roots

    # Loads of a net, looking through the buffer trees that it drives
    def reach(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance != "PIN" and instance not in scan_flops and len(inputs_of(instance)) == 1 \
                        and len(outputs_of(instance)) == 1:
                    pending.append(net_of.get((instance, outputs_of(instance)[0])))
                else:
                    found.append((instance, pin))
        return found

    chains = sorted((name for name in design["pins"] if name.startswith("scan_in")), key=bit)
    for port in chains:
        flops = []
        roots = set()
        net = net_of.get(("PIN", port))
        end = "unconnected"
        steps = 0
        while net is not None and steps < 100000:
            steps += 1
            nexts = reach(net)
            flop = next(((i, p) for i, p in nexts if p == "SCD" and i in scan_flops), None)
            if flop and flop[0] not in flops:
                flops.append(flop[0])
                roots |= clock_roots(flop[0])
                net = net_of.get((flop[0], "Q"))
                continue
            ports = sorted((p for i, p in nexts if i == "PIN"), key=lambda p: not p.startswith("scan_out"))
            macro_end = next(((i, p) for i, p in nexts if i != "PIN" and p.startswith("scan_in") and
                              masters[design["components"][i]["master"]]["class"].startswith("BLOCK")), None)
            if ports:
                end = ports[0]
            elif macro_end:
                end = f"{macro_end[0]}/{macro_end[1]} (its own chain is checked at its level)"
            break
        mixed = {"clk", "ring_clk"} <= roots
        on_sync = bool(flops) and bool(SYNC_FIRST_STAGE.search(flops[-1]))
        report.item(len(flops) <= CHAIN_LIMIT and not mixed and end != "unconnected" and not on_sync,
                    f"scan chain {port}: {len(flops)} flops, clocks {' '.join(sorted(roots)) or 'none'}, ends at {end}"
                    + (f" after {flops[-1]}, a synchroniser's first stage" if on_sync else ""))


def check_layers(report, design, config):
    top = config.get("MAX_ROUTING_LAYER", "")
    report.item(top == "TopMetal1", f"routing layers: MAX_ROUTING_LAYER is {top or 'not set'}, wanted TopMetal1")
    fastroute = config.get("FASTROUTE_TCL", "")
    if fastroute:
        text = read_text(fastroute)
        match = re.search(r"set_routing_layers\s+.*-signal\s+(\S+)-(\S+)", text)
        if match:
            highest = re.sub(r"\$::env\((\w+)\)", lambda m: config.get(m.group(1), ""), match.group(2))
            report.item(highest == "TopMetal1",
                        f"routing layers: {os.path.basename(fastroute)} routes signals up to {highest}")
    on_top = [net for net, data in design["nets"].items() if "TopMetal2" in data["layers"]]
    on_top += [name for name, pin in design["pins"].items()
               if pin["layer"] == "TopMetal2" and pin["use"] not in ("POWER", "GROUND") and not pin["special"]]
    report.item(not on_top, f"routing layers: {len(on_top)} signal nets or pins on TopMetal2"
                + ("" if not on_top else " (" + ", ".join(on_top[:5]) + ")"))


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--def", dest="def_path", help="placed DEF, with --lef for its masters")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the DEF's masters")
    parser.add_argument("--no-scan", action="store_true", help="accept a design before scan insertion")
    parser.add_argument("--repaired", action="store_true",
                        help="the database is after timing repair, so utilization is reported, not judged")
    args = parser.parse_args()
    if bool(args.odb) == bool(args.def_path):
        parser.error("give exactly one of --odb and --def")

    report = Report()
    try:
        config = read_config(args.config)
        level = config.get("DESIGN_NAME", "")
        if level not in ("pampero", "sector"):
            raise Unreadable(f"cannot read {args.config}: DESIGN_NAME is '{level}'")
        if args.odb:
            with tempfile.TemporaryDirectory() as work:
                design, masters = read_odb(os.path.abspath(args.odb), work)
        else:
            masters = read_lef(args.lef)
            design = read_def(args.def_path)
        missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if missing:
            raise Unreadable(f"no LEF for masters {', '.join(missing[:5])}")
        heights = [master["height"] for master in masters.values() if master["class"] == "CORE"]
        row_height = min(heights) if heights else 3.78
        macros = [name for name, component in design["components"].items()
                  if masters[component["master"]]["class"].startswith("BLOCK")]
        unplaced = [name for name in macros if not design["components"][name]["placed"]]
        if unplaced:
            raise Unreadable(f"macros not placed: {', '.join(unplaced)}")

        print(f"level {level}, {len(design['components'])} instances, {len(macros)} macros")
        check_utilization(report, design, masters, level, macros, row_height, args.repaired)
        check_keepouts(report, design, masters, macros, row_height)
        check_pins(report, design, masters, level)
        check_orientation(report, design, masters, level, macros)
        check_scan(report, design, masters, args.no_scan)
        check_layers(report, design, config)
    except Unreadable as error:
        print(f"FAIL {error}")
        print("CHECK TARGETS FAIL")
        return 2

    print(f"CHECK TARGETS {'PASS' if report.misses == 0 else 'FAIL'} ({report.misses} misses)")
    return 0 if report.misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
