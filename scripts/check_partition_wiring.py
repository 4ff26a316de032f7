"""The top's wiring against the partitions' own drawing.

A partition's abstract shows the top only its pins and obstructions. Where the
abstract leaves a track open over a wire that the partition draws, the top can
route there and join two nets in the merged GDS. This check reads the top's
routed DEF and each partition's routed DEF, places every partition copy's
wires and vias where the top places the copy, and fails on each top shape on
M1 to M6 that touches a partition shape of another net. A top net may touch
the partition net of the pin it connects to, and VDD and VSS their own.
"""

import argparse
import sys
from collections import defaultdict

from check_floorplan import Report, metal_boxes, read_def, read_lef_vias

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
BIN = 2.0  # um


def bins(box):
    x0, y0, x1, y1 = box
    for i in range(int(x0 // BIN), int(x1 // BIN) + 1):
        for j in range(int(y0 // BIN), int(y1 // BIN) + 1):
            yield i, j


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def partition_index(design, lef_vias):
    """Shapes of one partition on M1 to M6 by layer and bin, and the net of each port."""
    index = defaultdict(list)
    for net, layer, box, _ in metal_boxes(design, lef_vias):
        if layer in LAYERS:
            for key in bins(box):
                index[(layer, key)].append((box, net))
    port_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port_net[pin] = net
    return index, port_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--partition", action="append", default=[], required=True,
                        help="MASTER=routed DEF of that partition")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    lef_vias = read_lef_vias(args.lef)
    report = Report()
    partitions = {}
    for item in args.partition:
        master, path = item.split("=", 1)
        design = read_def(path)
        units = design["units"]
        die = design["die"]
        shapes = sum(1 for _ in metal_boxes(design, lef_vias))
        report.check(shapes > 0, f"{master}: its routed DEF holds {shapes} shapes")
        index, port_net = partition_index(design, lef_vias)
        partitions[master] = (index, port_net, die[2] / units, die[3] / units)

    top = read_def(args.def_path)
    units = top["units"]
    copies = []
    for name, (master, x, y, orient) in top["components"].items():
        if master in partitions:
            report.check(orient == "N", f"{name} placed N ({orient})")
            _, _, width, height = partitions[master]
            copies.append((name, master, x / units, y / units, width, height))
    report.check(bool(copies),
                 f"{len(copies)} partition copies found in the top")

    # The partition pin that each top net meets on each copy.
    allowed = defaultdict(set)
    for net, connections in top["nets"].items():
        for component, pin in connections:
            allowed[(net, component)].add(pin)

    read = 0
    faults = []
    for net, layer, box, special in metal_boxes(top, lef_vias):
        if layer not in LAYERS:
            continue
        for name, master, ox, oy, width, height in copies:
            local = (box[0] - ox, box[1] - oy, box[2] - ox, box[3] - oy)
            if local[2] < 0 or local[0] > width or local[3] < 0 or local[1] > height:
                continue
            read += 1
            index, port_net, _, _ = partitions[master]
            own = {port_net.get(pin) for pin in allowed.get((net, name), ())}
            if special and net in ("VDD", "VSS"):
                own.add(net)
            seen = set()
            for key in bins(local):
                for shape, inner in index.get((layer, key), ()):
                    if inner in own or (inner, shape) in seen or not touches(local, shape):
                        continue
                    seen.add((inner, shape))
                    faults.append((name, layer, net, inner, box))
    report.check(read > 0, f"{read} top shapes on M1 to M6 lie over partition copies")
    for name, layer, net, inner, box in faults[:20]:
        print(f"  {name} {layer}: top net {net} touches partition net {inner} at "
              f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})")
    nets = sorted({net for _, _, net, _, _ in faults})
    report.check(not faults, f"no top shape touches a partition shape of another net ({len(faults)} found, "
                 f"top nets: {', '.join(nets[:8]) or 'none'}{' ...' if len(nets) > 8 else ''})")
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
