#!/usr/bin/env python3
import argparse
import re
import sys

DIRECTIONS = ("input", "output", "inout")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def top_ports(paths, top):
    for path in paths:
        text = strip_comments(open(path).read())
        match = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if match:
            break
    else:
        sys.exit(f"SCAN FLUSH FAIL: module {top} is in none of {' '.join(paths)}")

    ports = {}
    direction = None
    width = 1
    for token in re.findall(r"\[\s*-?\d+\s*:\s*-?\d+\s*\]|[A-Za-z_\\][\w$\\\[\]]*|[;,()]", match.group(1)):
        if token in DIRECTIONS:
            direction = token
            width = 1
        elif token.startswith("["):
            high, low = (int(value) for value in token.strip("[]").split(":"))
            width = abs(high - low) + 1
        elif token == ";":
            direction = None
        elif token in ("wire", "logic", "reg", "signed", ",", "(", ")"):
            continue
        elif direction:
            ports[token] = (direction, width)
    return ports


def chain_ports(ports, base):
    if base in ports:
        return [f"{base}[{index}]" for index in range(ports[base][1])]
    prefix = base if base.endswith("_") else base + "_"
    scalar = sorted((int(name[len(prefix):]), name) for name in ports
                    if re.fullmatch(rf"{re.escape(prefix)}\d+", name))
    return [name for _, name in scalar]


def main():
    parser = argparse.ArgumentParser(description="Shift-mode wrapper of a scan-inserted netlist.")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--clocks", default="clk,ring_clk")
    parser.add_argument("--high", default="scan_en,test_mode,rst_n,ring_rst_n",
                        help="inputs held at 1 during the shift")
    parser.add_argument("--scan-in", default="scan_in", help="a bus, or a prefix such as scan_in_ for numbered ports")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    ports = top_ports(args.netlist, args.top)
    chain_in = chain_ports(ports, args.scan_in)
    chain_out = chain_ports(ports, args.scan_out)
    if not chain_in or len(chain_in) != len(chain_out):
        sys.exit(f"SCAN FLUSH FAIL: {len(chain_in)} scan inputs and {len(chain_out)} scan outputs on {args.top}")
    clocks = [name for name in args.clocks.split(",") if name in ports]
    if not clocks:
        sys.exit(f"SCAN FLUSH FAIL: none of the clocks {args.clocks} is a port of {args.top}")
    high = [name for name in args.high.split(",") if name in ports]

    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            value = "shift_clk"
        elif name in high:
            value = f"{width}'b" + "1" * width
        elif name == args.scan_in:
            value = "chain_in"
        elif name == args.scan_out:
            value = "chain_out"
        elif name in chain_in:
            value = f"chain_in[{chain_in.index(name)}]"
        elif name in chain_out:
            value = f"chain_out[{chain_out.index(name)}]"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")

    chains = len(chain_in)
    lines = [
        f"// Written by make_wrapper.py for {args.top}.",
        f"`define SCAN_CHAINS {chains}",
        "",
        "module scan_dut (",
        "  input  wire shift_clk,",
        f"  input  wire [{chains - 1}:0] chain_in,",
        f"  output wire [{chains - 1}:0] chain_out",
        ");",
        "",
        f"  {args.top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.top}: {chains} chains, clocks {' '.join(clocks)}, held high {' '.join(high)}")


if __name__ == "__main__":
    main()
