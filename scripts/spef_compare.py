#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

SIZE_CLASSES = [(0.005, 0.02), (0.02, 0.05), (0.05, 0.1), (0.1, 0.2), (0.2, 10.0)]


def read_net_caps(path):
    names = {}
    caps = {}
    unit = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                caps[name] = float(fields[2]) * unit
            elif re.match(r"\*\d+\s", line):
                index, name = line.split()[:2]
                names[index] = name
    if not caps:
        raise ValueError(f"{path} holds no *D_NET")
    return caps


def main():
    parser = argparse.ArgumentParser(description="Compare estimated with extracted net capacitance.")
    parser.add_argument("estimate", help="SPEF written by estimate_parasitics")
    parser.add_argument("extracted", help="SPEF of the routed layout")
    args = parser.parse_args()
    try:
        estimate = read_net_caps(args.estimate)
        extracted = read_net_caps(args.extracted)
    except (OSError, ValueError, KeyError) as error:
        print(f"SPEF COMPARE FAIL: {error}")
        return 1
    names = [name for name in estimate if name in extracted and estimate[name] > SIZE_CLASSES[0][0]]
    if not names:
        print("SPEF COMPARE FAIL: no common nets")
        return 1
    print(f"{len(names)} nets in both, extracted over estimated capacitance:")
    print(f"{'estimate (pF)':>16} {'nets':>6} {'median':>7} {'p10':>6} {'p90':>6}")
    for low, high in SIZE_CLASSES:
        ratios = sorted(extracted[name] / estimate[name] for name in names if low <= estimate[name] < high)
        if ratios:
            print(f"{low:>7.3f} to {high:<6.3f} {len(ratios):>6} {statistics.median(ratios):>7.2f} "
                  f"{ratios[len(ratios) // 10]:>6.2f} {ratios[9 * len(ratios) // 10]:>6.2f}")
    clocks = [name for name in names if "clk" in name or name.startswith("clknet")]
    if clocks:
        total = sum(extracted[name] for name in clocks) / sum(estimate[name] for name in clocks)
        print(f"clock nets: {len(clocks)}, {total:.2f} in sum")
    return 0


if __name__ == "__main__":
    sys.exit(main())
