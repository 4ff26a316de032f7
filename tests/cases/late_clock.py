#!/usr/bin/env python3
"""Copy a routed top netlist and its SPEF with one partition's clock pin
moved behind a chain of delay cells, for the flat timing check to refuse."""

import argparse
import re
import sys

CELL_PREFIX = "late_clock_cell_"
NET_PREFIX = "late_clock_net_"
CHAIN_CAP_PF = 0.0005           # a short local wire between abutted cells
CHAIN_RES_OHM = 20.0


def chain_netlist(lines, instance, pin, cells, cell):
    start = re.compile(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\(")
    connection = re.compile(r"\." + re.escape(pin) + r"\(([^()]+)\)")
    source = None
    inside = False
    pending = False
    out = []
    for line in lines:
        if source is None and start.match(line):
            inside = True
        if inside:
            match = connection.search(line)
            if match:
                source = match.group(1).strip()
                line = line[:match.start(1)] + f"{NET_PREFIX}{cells}" + line[match.end(1):]
                inside = False
                pending = True
        if pending and line.startswith("endmodule"):
            for index in range(1, cells + 1):
                out.append(f" wire {NET_PREFIX}{index};\n")
            for index in range(1, cells + 1):
                driver = source if index == 1 else f"{NET_PREFIX}{index - 1}"
                out.append(f" {cell} {CELL_PREFIX}{index} (.A({driver}),\n    .Y({NET_PREFIX}{index}));\n")
            pending = False
        out.append(line)
    if source is None:
        sys.exit(f"no .{pin} connection on {instance}")
    return out, source


def chain_spef(lines, instance, pin, cells, cell):
    mapped = None
    for line in lines:
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match and match.group(2) == instance:
            mapped = f"*{match.group(1)}"
            break
        if line.startswith("*D_NET"):
            break
    name = mapped or instance
    terminal = f"{name}:{pin}"
    first = f"{CELL_PREFIX}1:A"
    pattern = re.compile(re.escape(terminal) + r"(?=\s)")
    out = []
    found = 0
    for line in lines:
        if terminal in line and pattern.search(line):
            found += 1
            line = pattern.sub(first, line)
            if line.startswith("*I "):
                line = re.sub(r"\*D \S+", f"*D {cell}", line)
        out.append(line)
    if not found:
        sys.exit(f"no {terminal} in the SPEF")
    for index in range(1, cells + 1):
        driver = f"{CELL_PREFIX}{index}:Y"
        load = terminal if index == cells else f"{CELL_PREFIX}{index + 1}:A"
        load_cell = "" if index == cells else f" *D {cell}"
        out.append(f"\n*D_NET {NET_PREFIX}{index} {CHAIN_CAP_PF}\n*CONN\n*I {driver} O *D {cell}\n"
                   f"*I {load} I{load_cell}\n*CAP\n1 {driver} {CHAIN_CAP_PF / 2}\n2 {load} {CHAIN_CAP_PF / 2}\n"
                   f"*RES\n1 {driver} {load} {CHAIN_RES_OHM}\n*END\n")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--cells", type=int, default=4)
    parser.add_argument("--cell", default="HB4xp67_ASAP7_75t_R")
    parser.add_argument("--out", required=True, help="path without suffix for the .v and .spef copies")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist, source = chain_netlist(handle, args.instance, args.pin, args.cells, args.cell)
    with open(args.out + ".v", "w") as handle:
        handle.writelines(netlist)
    with open(args.spef) as handle:
        spef = chain_spef(handle.readlines(), args.instance, args.pin, args.cells, args.cell)
    with open(args.out + ".spef", "w") as handle:
        handle.writelines(spef)
    print(f"{args.instance}/{args.pin} behind {args.cells} {args.cell} from {source}")


if __name__ == "__main__":
    main()
