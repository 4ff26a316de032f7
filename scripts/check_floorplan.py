#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

# TARGETS

UTILIZATION = {"bank": 0.58, "tagger": 0.64}
OUTLINE_TOLERANCE = 0.005          # floorplan: netlist cells and macros over the core
PLACED_BELOW = 0.01                # placed: every cell, taps and repairs included
PLACED_ABOVE = 0.06
MAX_CHANNEL = 12.0
MIN_EDGE_STRIP = 4.0
MAX_CHAIN = 1000
TOP_LAYER = {"bank": "M6", "tagger": "M6", "top": "M7"}
M6_PITCH = 0.064
M6_SPACING = 0.032
M6_RESERVED_EVERY = 3

PIN_SIDES = {
    "bank": [("fp_", "west"), ("enq_", "east"), ("clk", "south"), ("ring_", "south"),
             ("rst_n", "south"), ("scan_", "south")],
    "tagger": [("tag_", "north"), ("clk", "east"), ("ring_", "east"), ("rst_n", "east"),
               ("scan_", "east")],
    "top": [("tag_", "north"), ("fp_", "west"), ("enq_", "east"), ("clk", "south"),
            ("ring_", "south"), ("rst_n", "south"), ("scan_", "south")],
}

# A partition has one chain per scan_in bit, the last on ring_clk; the top's
# own chains are its first 20 bits, chain 19 on ring_clk.
TOP_OWN_CHAINS = 20


def chain_clocks(design, level):
    count = TOP_OWN_CHAINS if level == "top" else len([p for p in design["pins"] if p.startswith("scan_in[")])
    return {i: "ring_clk" if i == count - 1 else "clk" for i in range(count)}

MACRO = "fakeregfile_128x64"
SYNC_FIRST_STAGE = re.compile(r"stage1\b|stage1\$|stage1\[")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
ORIENT_MIRRORS_X = {"FN", "S"}       # macro pins, on the left in N, end up on the right


# READERS

def read_lef_sizes(paths):
    sizes = {}
    pin_left = {}
    for path in paths:
        macro = None
        pin_x = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin_x = []
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "RECT" and macro == MACRO:
                    pin_x.append(float(words[1]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if macro == MACRO and pin_x:
                        pin_left[macro] = min(pin_x) < sizes[macro][0] / 2
                    macro = None
    return sizes, pin_left


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words:
                settings[words[0]] = words[1].strip() if len(words) > 1 else ""
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "tracks": [], "nets": {},
              "special": [], "units": 1000, "die": None}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", text)]
                    design["die"] = values
                elif text.startswith("ROW"):
                    words = text.split()
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif text.startswith("TRACKS"):
                    words = text.split()
                    design["tracks"].append((words[1], int(words[2]), int(words[4]), int(words[6]), words[8]))
                for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    if text.startswith(name + " "):
                        section = name
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    elif section == "PINS":
        name = text.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if layer and place:
            design["pins"][name] = (layer.group(1), int(place.group(1)), int(place.group(2)))
    elif section == "NETS":
        name = text.split()[1].replace("\\", "")
        body = text.split("+", 1)[0]
        design["nets"][name] = [(c.replace("\\", ""), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", body)]
        for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+) ((?:\( [-\d* ]+ \) ?)+)", text):
            design["special"].append((name, layer, None, points, False))
    elif section == "SPECIALNETS":
        name = text.split()[1]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) [^()]*?((?:\( [-\d* ]+ \) ?)+)", text):
            design["special"].append((name, layer, int(width), points, True))


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def microns(design, value):
    return value / design["units"]


def core_box(design):
    xs = [r[0] for r in design["rows"]]
    ys = [r[1] for r in design["rows"]]
    tops = [r[1] + 270 * design["units"] // 1000 for r in design["rows"]]
    rights = [r[0] + r[2] * r[3] for r in design["rows"]]
    return min(xs), min(ys), max(rights), max(tops)


def check_utilization(report, design, settings, sizes, level):
    if level not in UTILIZATION:
        return
    target = UTILIZATION[level]
    x0, y0, x1, y1 = core_box(design)
    core = microns(design, x1 - x0) * microns(design, y1 - y0)
    outline = (float(settings["netlist_cell_area"]) + float(settings["macro_area"])) / core
    report.check(abs(outline - target) <= OUTLINE_TOLERANCE,
                 f"outline utilization {100 * outline:.1f}% against {100 * target:.0f}% "
                 f"(within {100 * OUTLINE_TOLERANCE:.1f} points)")
    area = 0.0
    for master, _, _, _ in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    placed = area / core
    report.check(target - PLACED_BELOW <= placed <= target + PLACED_ABOVE,
                 f"placed utilization {100 * placed:.1f}% against {100 * target:.0f}% "
                 f"(-{100 * PLACED_BELOW:.0f} to +{100 * PLACED_ABOVE:.0f} points)")


def macro_boxes(design, sizes, masters):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master in masters:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (microns(design, x), microns(design, y),
                           microns(design, x) + width, microns(design, y) + height)
    return boxes


def check_keepouts(report, design, settings, sizes, boxes):
    halo = float(settings.get("macro_halo", "1.08"))
    inside = 0
    for master, x, y, _ in design["components"].values():
        if master not in sizes or master.startswith("TAPCELL") or master in (MACRO, "rob_bank", "rob_tagger"):
            continue
        width, height = sizes[master]
        cx = microns(design, x) + width / 2
        cy = microns(design, y) + height / 2
        for x0, y0, x1, y1 in boxes.values():
            if x0 - halo < cx < x1 + halo and y0 - halo < cy < y1 + halo:
                inside += 1
                break
    report.check(inside == 0, f"no cell within the {halo} um halo of a macro or partition ({inside} found)")
    rows = 0
    for rx, ry, count, step in design["rows"]:
        rx0, ry0 = microns(design, rx), microns(design, ry)
        rx1, ry1 = rx0 + microns(design, count * step), ry0 + 0.27
        for x0, y0, x1, y1 in boxes.values():
            if rx0 < x1 and rx1 > x0 and ry0 < y1 and ry1 > y0:
                rows += 1
                break
    report.check(rows == 0, f"no row under a macro or partition ({rows} found)")


def check_macros(report, design, sizes, pin_left, level):
    boxes = macro_boxes(design, sizes, {MACRO})
    x0, y0, x1, y1 = [microns(design, v) for v in core_box(design)]

    def facing(name):
        orient = design["components"][name][3]
        left = pin_left[MACRO] != (orient in ORIENT_MIRRORS_X)
        return "west" if left else "east"

    if level == "bank":
        expected = [n for n in boxes if "expected" in n]
        slots = [n for n in boxes if "slot" in n]
        report.check(len(expected) == 2 and len(slots) == 6,
                     f"bank holds 2 expected-tag and 6 slot macros ({len(expected)}, {len(slots)})")
        for name in expected:
            report.check(facing(name) == "east" and boxes[name][0] - x0 < 0.5,
                         f"{name} on the west edge with pins facing east")
        for name in slots:
            report.check(facing(name) == "west" and x1 - boxes[name][2] < 0.5,
                         f"{name} on the east edge with pins facing west")
    elif level == "tagger":
        lanes = defaultdict(list)
        for name in boxes:
            match = re.search(r"lane\D*(\d+)", name)
            lanes[match.group(1) if match else "?"].append(name)
        report.check(len(lanes) == 4 and all(len(v) == 2 for v in lanes.values()),
                     "tagger holds four lanes of two macros")
        for lane, names in sorted(lanes.items()):
            names.sort(key=lambda n: boxes[n][0])
            faces = [facing(n) for n in names]
            south = all(boxes[n][1] - y0 < 0.5 for n in names)
            report.check(faces == ["east", "west"] and south,
                         f"lane {lane} macros on the south edge facing each other ({' '.join(faces)})")


def check_partitions(report, design, sizes):
    boxes = macro_boxes(design, sizes, {"rob_bank", "rob_tagger"})
    banks = sorted((b for n, b in boxes.items() if design["components"][n][0] == "rob_bank"))
    report.check(len(banks) == 4 and len(boxes) == 5, f"top holds four banks and a tagger ({len(boxes)} partitions)")
    for left, right in zip(banks, banks[1:]):
        gap = right[0] - left[2]
        report.check(0 < gap <= MAX_CHANNEL, f"channel of {gap:.3f} um between banks (at most {MAX_CHANNEL})")
    x0, y0, x1, y1 = [microns(design, v) for v in core_box(design)]
    for name, (bx0, by0, bx1, by1) in sorted(boxes.items()):
        strip = min(bx0 - x0, by0 - y0, x1 - bx1, y1 - by1)
        report.check(strip >= MIN_EDGE_STRIP, f"{name} leaves {strip:.2f} um of top rows to the core edge "
                     f"(at least {MIN_EDGE_STRIP})")
        report.check(round(by0 * 1000) % round(M6_PITCH * 1000) == 0,
                     f"{name} origin on the M6 track grid, so its reserved tracks are the top's")
    return boxes


def check_pins(report, design, level):
    die = design["die"]
    width, height = die[2], die[3]
    wrong = []
    for name, (_, x, y) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        side = "west" if x <= 0 or x < 200 else "east" if x >= width - 200 else "south" if y < 200 else "north"
        for prefix, wanted in PIN_SIDES[level]:
            if name.startswith(prefix):
                if side != wanted:
                    wrong.append(f"{name} on {side}")
                break
    report.check(not wrong, f"ports on their sides ({len(wrong)} wrong{': ' + ', '.join(wrong[:5]) if wrong else ''})")


def check_layers(report, design, settings, level):
    wanted = TOP_LAYER[level]
    report.check(settings.get("max_routing_layer") == wanted,
                 f"routing layers end at {settings.get('max_routing_layer')} ({wanted} wanted)")
    top = int(wanted[1:])
    above = sorted({layer for _, layer, _, _, _ in design["special"] if int(layer[1:]) > top})
    report.check(not above, f"no wire above {wanted} ({', '.join(above) or 'none'})")


def reserved_tracks(design, settings):
    origin = float(settings.get("m6_reserved_origin", "nan"))
    step = float(settings.get("m6_reserved_step", "nan"))
    return origin, step


def check_reserved_tracks(report, design, settings):
    origin, step = reserved_tracks(design, settings)
    report.check(abs(step - M6_RESERVED_EVERY * M6_PITCH) < 1e-6,
                 f"every {M6_RESERVED_EVERY}rd M6 track reserved (step {step} um)")
    units = design["units"]
    on_reserved = 0
    tracks = 0
    for direction, start, count, pitch, layer in design["tracks"]:
        if layer != "M6" or direction != "Y":
            continue
        for k in range(count):
            tracks += 1
            y = (start + k * pitch) / units
            if abs((y - origin) / step - round((y - origin) / step)) < 1e-6:
                on_reserved += 1
    report.check(tracks > 0 and on_reserved == 0,
                 f"M6 track grid leaves out the reserved tracks ({on_reserved} of {tracks} on them)")

    clearance = M6_PITCH / 4 + M6_SPACING
    crossing = []
    for net, layer, width, points, special in design["special"]:
        if layer != "M6":
            continue
        coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", points)
        if len(coords) < 2:
            continue
        ys = [coords[0][1]] + [c[1] if c[1] != "*" else coords[0][1] for c in coords[1:]]
        if len(set(ys)) != 1:
            crossing.append(f"{net} vertical M6")
            continue
        half = (width if width is not None else 32) / units / 2
        y = int(ys[0]) / units
        nearest = origin + round((y - origin) / step) * step
        if abs(y - nearest) < half + clearance - 1e-6:
            crossing.append(f"{net} at y {y:.3f}")
    report.check(not crossing, f"no wire, supply wires included, on or beside a reserved M6 track "
                 f"({len(crossing)} found{': ' + ', '.join(crossing[:4]) if crossing else ''})")


def trace_chains(design, level):
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pins_of[component][pin] = net
    driver = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN" or pin in OUTPUT_PINS:
                driver[net] = (component, pin)

    def clock_of(component):
        net = pins_of[component].get("CLK")
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = design["components"][source][0]
            net = pins_of[source].get("CLK" if master.startswith("ICG") else "A")
        return None

    # Repairs may put buffers or inverter pairs between a flop and the next
    # scan input, so the trace walks through them.
    def reached(net):
        found, ends, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in design["nets"].get(current, []):
                if component == "PIN":
                    ends.append(pin)
                elif pin == "SI":
                    found.append(component)
                elif pin == "A" and design["components"][component][0].startswith(("BUF", "INV", "HB")):
                    todo.append(pins_of[component].get("Y"))
        return found, ends

    chains = {}
    for index in chain_clocks(design, level):
        net = pins_of["PIN"].get(f"scan_in[{index}]")
        flops = []
        end = False
        while net is not None and len(flops) <= 2 * MAX_CHAIN:
            following, ends = reached(net)
            if f"scan_out[{index}]" in ends:
                end = True
            if len(following) != 1 or following[0] in flops:
                break
            flops.append(following[0])
            net = pins_of[following[0]].get("QN")
        chains[index] = (flops, end, {clock_of(f) for f in flops})
    return chains


def check_chains(report, design, level):
    chains = trace_chains(design, level)
    report.check(len(chain_clocks(design, level)) > 1, f"{len(chain_clocks(design, level))} chains to check")
    for index, clock in sorted(chain_clocks(design, level).items()):
        flops, end, clocks = chains[index]
        report.check(bool(flops) and end, f"chain {index} runs from scan_in to scan_out ({len(flops)} flops)")
        report.check(len(flops) <= MAX_CHAIN, f"chain {index} holds {len(flops)} flops (at most {MAX_CHAIN})")
        report.check(clocks == {clock}, f"chain {index} on {clock} alone ({', '.join(sorted(map(str, clocks)))})")
        last = flops[-1] if flops else ""
        report.check(not SYNC_FIRST_STAGE.search(last), f"chain {index} ends on {last or 'nothing'}, "
                     "not a synchronizer's first stage")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    sizes, pin_left = read_lef_sizes(args.lef)
    settings = read_settings(args.settings)
    design = read_def(args.def_path)
    report = Report()

    check_utilization(report, design, settings, sizes, args.level)
    if args.level == "top":
        boxes = check_partitions(report, design, sizes)
    else:
        boxes = macro_boxes(design, sizes, {MACRO})
        check_macros(report, design, sizes, pin_left, args.level)
        check_reserved_tracks(report, design, settings)
    check_keepouts(report, design, settings, sizes, boxes)
    check_pins(report, design, args.level)
    check_layers(report, design, settings, args.level)
    check_chains(report, design, args.level)

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
