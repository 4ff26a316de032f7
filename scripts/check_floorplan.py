#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow's settings to the floorplan, wiring and scan targets.

With --chains-only the scan chains alone are traced, from the connections of the DEF's nets, so that
the chains of a level's final layout, restitched and repaired after placement, can be held to the
chain targets without reading its wiring."""

import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

# TARGETS

UTILIZATION = {"bank": 0.58, "tagger": 0.64}
OUTLINE_TOLERANCE = 0.005          # floorplan: netlist cells, growth allowance and macros over the core
PLACED_BELOW = 0.01                # placed: every cell, taps and repairs included
PLACED_ABOVE = 0.06
ROUTED_ABOVE = 0.10                # routed: the tree, hold and timing repairs on top
MACRO_EDGE = 1.0                   # a macro on an edge of the core, pins kept off the M5 tracks
MAX_CHANNEL = 12.0
MIN_EDGE_STRIP = 4.0
MAX_CHAIN = 1000
TOP_LAYER = {"bank": "M6", "tagger": "M6", "top": "M7"}
M6_PITCH = 0.064
M6_SPACING = 0.032
M6_RESERVED_EVERY = 3
LAYER_WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032,
               "M8": 0.04, "M9": 0.04}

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
SUPPLIES = ("VDD", "VSS")
STRAP_LAYER = {"bank": "M5", "tagger": "M5", "top": "M7"}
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


def read_lef_supply_pins(paths):
    """M6 rectangles of the VDD and VSS pins of each block macro, in microns."""
    pins = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1] if words[1] in SUPPLIES else None
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer == "M6":
                    pins.setdefault(macro, {}).setdefault(pin, []).append(tuple(float(v) for v in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = layer = None
    return pins


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words:
                settings[words[0]] = words[1].strip() if len(words) > 1 else ""
    return settings


def read_lef_vias(paths):
    """Metal boxes of each fixed via, by layer, in microns around its origin."""
    vias = {}
    for path in paths:
        via = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = {}
                elif via and words[0] == "LAYER":
                    layer = words[1]
                elif via and words[0] == "RECT" and layer:
                    vias[via].setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    return vias


def read_def(path, wiring=True):
    design = {"components": {}, "pins": {}, "supply_pins": [], "rows": [], "tracks": [], "nets": {},
              "shapes": [], "vias": {}, "units": 1000, "die": None}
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
                for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    if text.startswith(name + " "):
                        section = name
                continue
            if not wiring and section in ("VIAS", "SPECIALNETS"):
                if text.startswith("END " + section):
                    section = None
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            parse_statement(design, section, statement.strip(), wiring)
            statement = ""
    return design


def parse_statement(design, section, text, wiring=True):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    elif section == "PINS":
        name = text.split()[1].replace("\\", "")
        net = re.search(r"\+ NET (\S+)", text)
        if net and net.group(1) in SUPPLIES:
            for layer, a, b, c, d, x, y, orient in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                    r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text):
                if orient != "N":
                    design["supply_pins"].append((net.group(1), "turned " + orient, None))
                    continue
                x, y = int(x), int(y)
                design["supply_pins"].append((net.group(1), layer,
                                              (x + int(a), y + int(b), x + int(c), y + int(d))))
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if layer and place:
            design["pins"][name] = (layer.group(1), int(place.group(1)), int(place.group(2)))
    elif section == "VIAS":
        parse_via(design, text)
    elif section == "NETS":
        name = text.split()[1].replace("\\", "")
        body = text.split("+", 1)[0]
        design["nets"][name] = [(c.replace("\\", ""), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", body)]
        if wiring:
            parse_routing(design, name, text, False)
    elif section == "SPECIALNETS":
        parse_routing(design, text.split()[1], text, True)


def parse_via(design, text):
    """Metal boxes of a via of the DEF, in database units around its origin."""
    name = text.split()[1]
    boxes = {}
    for layer, values in re.findall(r"\+ RECT (\S+) ((?:\( -?\d+ -?\d+ \) ?){2})", text):
        numbers = [int(v) for v in re.findall(r"-?\d+", values)]
        boxes.setdefault(layer, []).append(tuple(numbers))
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) \S+ (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                     r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y = (rule.group(i) for i in range(1, 7))
        enclosure = [int(rule.group(i)) for i in range(7, 11)]
        rows, columns = 1, 1
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if rowcol:
            rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
        width = columns * int(cut_x) + (columns - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        for layer, (ex, ey) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
            half_x, half_y = width // 2 + ex, height // 2 + ey
            boxes.setdefault(layer, []).append((-half_x, -half_y, half_x, half_y))
    design["vias"][name] = boxes


def parse_routing(design, net, text, special):
    """Wires, vias and patches of one net, as boxes by layer in database units."""
    shapes = design["shapes"]
    for chunk in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        width = None
        if special and index < len(tokens) and tokens[index].isdigit():
            width = int(tokens[index])
            index += 1
        points = []
        via = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = int(values[0]) if values[0] != "*" else points[-1][0]
                y = int(values[1]) if values[1] != "*" else points[-1][1]
                extension = int(values[2]) if len(values) > 2 else None
                points.append((x, y, extension))
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index + 2)
                dx0, dy0, dx1, dy1 = (int(v) for v in tokens[index + 2:end] if v not in "()")
                x, y = points[-1][0], points[-1][1]
                shapes.append((net, layer, (x + dx0, y + dy0, x + dx1, y + dy1), special))
                index = end + 1
            elif token == "+":
                index += 3 if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
            elif token in ("DO", "BY", "STEP", "TAPER", "VIRTUAL") or re.fullmatch(r"-?\d+", token):
                index += 1
            elif token == "TAPERRULE":
                index += 2
            else:
                via = token
                index += 1
        half = (width if width is not None else round(LAYER_WIDTH.get(layer, 0) * design["units"])) // 2
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            ext0 = half if e0 is None else e0
            ext1 = half if e1 is None else e1
            if y0 == y1:
                left, right = sorted(((x0, ext0), (x1, ext1)))
                box = (left[0] - (left[1] if not special else 0), y0 - half,
                       right[0] + (right[1] if not special else 0), y0 + half)
            else:
                low, high = sorted(((y0, ext0), (y1, ext1)))
                box = (x0 - half, low[0] - (low[1] if not special else 0),
                       x0 + half, high[0] + (high[1] if not special else 0))
            shapes.append((net, layer, box, special))
        if via and points:
            x, y = points[-1][0], points[-1][1]
            shapes.append((net, "via:" + via, (x, y), special))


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


def check_utilization(report, design, settings, sizes, level, routed):
    if level not in UTILIZATION:
        return
    target = UTILIZATION[level]
    x0, y0, x1, y1 = core_box(design)
    core = microns(design, x1 - x0) * microns(design, y1 - y0)
    allowance = float(settings.get("area_allowance", 0.0))
    outline = (float(settings["netlist_cell_area"]) + allowance + float(settings["macro_area"])) / core
    report.check(abs(outline - target) <= OUTLINE_TOLERANCE,
                 f"outline utilization {100 * outline:.1f}% against {100 * target:.0f}% "
                 f"with {allowance:.1f} um2 allowed for growth (within {100 * OUTLINE_TOLERANCE:.1f} points)")
    area = 0.0
    for master, _, _, _ in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    placed = area / core
    above = ROUTED_ABOVE if routed else PLACED_ABOVE
    # Before the tree and the repairs the allowance is still free.
    below = PLACED_BELOW if routed else PLACED_BELOW + allowance / core
    report.check(target - below <= placed <= target + above,
                 f"{'routed' if routed else 'placed'} utilization {100 * placed:.1f}% against {100 * target:.0f}% "
                 f"(-{100 * below:.1f} to +{100 * above:.0f} points)")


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
        report.check(len(expected) == 2 and len(slots) == 8,
                     f"bank holds 2 expected-tag and 8 slot macros ({len(expected)}, {len(slots)})")
        for name in expected:
            report.check(facing(name) == "east" and boxes[name][0] - x0 < MACRO_EDGE,
                         f"{name} on the west edge with pins facing east")
        for name in slots:
            report.check(facing(name) == "west" and x1 - boxes[name][2] < MACRO_EDGE,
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
            south = all(boxes[n][1] - y0 < MACRO_EDGE for n in names)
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


def supply_pattern(settings):
    pitch = float(settings.get("supply_pitch", "nan"))
    phase = float(settings.get("supply_phase", "nan"))
    bundle = int(settings.get("supply_bundle", "0"))
    return pitch, phase, bundle


def slot_net(design, centre, settings):
    """The net whose strap may stand at a centre in database units: slots are sixths of a pitch from the
    phase for bundles of three, the first half of each pitch VDD and the second VSS."""
    pitch, phase, bundle = supply_pattern(settings)
    units = design["units"]
    step = round(pitch * units / (2 * bundle))
    offset = centre - round(phase * units)
    if offset % step:
        return None
    return "VDD" if (offset // step) % (2 * bundle) < bundle else "VSS"


def check_supply_pattern(report, design, settings, level):
    """The vertical supply straps of the level's strap layer stand on the one pattern of both levels."""
    pitch, phase, bundle = supply_pattern(settings)
    recorded = not math.isnan(pitch) and not math.isnan(phase) and bundle > 0
    report.check(recorded, f"supply pattern recorded (pitch {pitch} um, VDD phase {phase} um, bundles of {bundle})")
    if not recorded:
        return
    layer = STRAP_LAYER[level]
    straps = off = 0
    for net, shape_layer, box, special in design["shapes"]:
        if not special or net not in SUPPLIES or shape_layer != layer:
            continue
        x0, y0, x1, y1 = box
        if y1 - y0 <= x1 - x0:
            continue
        straps += 1
        if (x0 + x1) % 2 or slot_net(design, (x0 + x1) // 2, settings) != net:
            off += 1
    report.check(straps > 0 and off == 0, f"{layer} supply straps on the pattern ({off} of {straps} off it)")


def check_supply_pieces(report, design, settings):
    """A partition's supply pins are short M6 pieces, each centred on a strap of its net."""
    pitch, phase, bundle = supply_pattern(settings)
    if math.isnan(pitch) or math.isnan(phase) or bundle <= 0:
        report.check(False, "supply pins: no supply pattern recorded")
        return
    units = design["units"]
    pieces = design["supply_pins"]
    bad = [p for p in pieces if p[1] != "M6"]
    longest = max(((p[2][2] - p[2][0]) / units for p in pieces if p[1] == "M6"), default=0)
    off = sum(1 for net, layer, box in pieces
              if layer == "M6" and ((box[0] + box[2]) % 2 or slot_net(design, (box[0] + box[2]) // 2, settings) != net))
    report.check(len(pieces) > 0 and not bad, f"{len(pieces)} supply pin pieces, all on M6 ({len(bad)} not)")
    report.check(off == 0, f"supply pin pieces centred on the straps of their net ({off} off)")
    report.check(0 < longest <= pitch / (2 * bundle),
                 f"longest supply pin piece {longest:.3f} um (a piece, at most one slot of {pitch / (2 * bundle):.3f} um)")


def check_partition_supplies(report, design, settings, supply_pins):
    """Every partition stands on the supply pattern, and every M6 pin piece of each has a VIA67 cut of its net."""
    pitch, _, _ = supply_pattern(settings)
    if math.isnan(pitch):
        report.check(False, "partition supplies: no supply pattern recorded")
        return
    units = design["units"]
    step = round(pitch * units)
    cuts = defaultdict(list)
    for net, layer, box, special in design["shapes"]:
        if special and net in SUPPLIES and layer == "via:VIA67":
            cuts[(net, box[1])].append(box[0])
    for key in cuts:
        cuts[key].sort()
    for name, (master, x, y, orient) in sorted(design["components"].items()):
        if master not in ("rob_bank", "rob_tagger"):
            continue
        report.check(x % step == 0, f"{name} origin x {x / units} um on a whole number of supply pitches ({pitch} um)")
        report.check(orient == "N", f"{name} placed unturned ({orient})")
        pieces = bare = 0
        for net in SUPPLIES:
            for x0, y0, x1, y1 in supply_pins.get(master, {}).get(net, []):
                pieces += 1
                lo, hi = x + round(x0 * units), x + round(x1 * units)
                centre_y = y + round((y0 + y1) * units / 2)
                row = cuts.get((net, centre_y), [])
                first = bisect.bisect_left(row, lo)
                if first >= len(row) or row[first] > hi:
                    bare += 1
        report.check(pieces > 0 and bare == 0,
                     f"{name}: every M6 supply pin piece has a VIA67 cut of its net ({bare} of {pieces} without)")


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


def metal_boxes(design, lef_vias):
    """Every routed metal box of the DEF as (net, layer, box in microns, special)."""
    units = design["units"]
    for net, layer, box, special in design["shapes"]:
        if not layer.startswith("via:"):
            yield net, layer, tuple(v / units for v in box), special
            continue
        name = layer[4:]
        x, y = box[0] / units, box[1] / units
        if name in design["vias"]:
            for via_layer, boxes in design["vias"][name].items():
                for x0, y0, x1, y1 in boxes:
                    yield net, via_layer, (x + x0 / units, y + y0 / units, x + x1 / units, y + y1 / units), special
        elif name in lef_vias:
            for via_layer, boxes in lef_vias[name].items():
                for x0, y0, x1, y1 in boxes:
                    yield net, via_layer, (x + x0, y + y0, x + x1, y + y1), special
        else:
            yield net, "unknown via " + name, (x, y, x, y), special


def check_layers(report, design, settings, level, lef_vias):
    wanted = TOP_LAYER[level]
    report.check(settings.get("max_routing_layer") == wanted,
                 f"routing layers end at {settings.get('max_routing_layer')} ({wanted} wanted)")
    top = int(wanted[1:])
    layers = {layer for _, layer, _, _ in metal_boxes(design, lef_vias)}
    unknown = sorted(layer for layer in layers if not re.fullmatch(r"[MV]\d+", layer))
    report.check(not unknown, f"every via of the wiring known ({', '.join(unknown[:4]) or 'none unknown'})")
    above = sorted(layer for layer in layers if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > top)
    report.check(not above, f"no wire above {wanted} ({', '.join(above) or 'none'})")


def reserved_tracks(design, settings):
    origin = float(settings.get("m6_reserved_origin", "nan"))
    step = float(settings.get("m6_reserved_step", "nan"))
    return origin, step


def check_reserved_tracks(report, design, settings, lef_vias, routed):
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

    # A reserved track must take a wire of minimum width at minimum spacing
    # from every M6 shape of the partition, signal or supply.
    reserved_half = M6_PITCH / 4
    crossing = []
    wires = 0
    for net, layer, (x0, y0, x1, y1), special in metal_boxes(design, lef_vias):
        if layer != "M6":
            continue
        wires += 1
        first = math.floor((y0 - M6_SPACING - reserved_half - origin) / step)
        last = math.ceil((y1 + M6_SPACING + reserved_half - origin) / step)
        for index in range(first, last + 1):
            track = origin + index * step
            gap = max(y0 - (track + reserved_half), (track - reserved_half) - y1)
            if gap < M6_SPACING - 1e-6:
                crossing.append(f"{net} at y {track:.3f}")
                break
    kinds = "signal and supply wires" if routed else "supply wires"
    report.check(not crossing, f"no M6 shape on or beside a reserved track, {kinds} and their vias "
                 f"({len(crossing)} of {wires} M6 shapes{': ' + ', '.join(crossing[:4]) if crossing else ''})")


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

    # Repairs may put buffers or inverter pairs, clock inverters among them,
    # between a flop and the next scan input, so the trace walks through them.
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
                elif pin == "A" and design["components"][component][0].startswith(("BUF", "INV", "CKINV", "HB")):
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
    return chains


def check_chain_record(report, design, settings, level, chains):
    """The layout's record of the chains it stitched against the trace."""
    recorded = {int(index): (clock, int(length)) for index, clock, length
                in re.findall(r"\{(\d+) (\S+) (\d+)\}", settings.get("scan_chains", ""))}
    report.check(bool(recorded), "the settings record the stitched chains")
    for index, clock in sorted(chain_clocks(design, level).items()):
        flops = chains[index][0]
        report.check(recorded.get(index) == (clock, len(flops)),
                     f"chain {index} as recorded ({recorded.get(index)} against {clock} {len(flops)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", help="the flow's settings; needed unless --chains-only")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--routed", action="store_true", help="a routed DEF: the wires are held to the rules too")
    parser.add_argument("--chains-only", action="store_true",
                        help="trace the scan chains alone (with --settings, against its record of them)")
    args = parser.parse_args()

    if args.chains_only:
        design = read_def(args.def_path, wiring=False)
        report = Report()
        chains = check_chains(report, design, args.level)
        if args.settings:
            check_chain_record(report, design, read_settings(args.settings), args.level, chains)
        lengths = [len(chains[index][0]) for index in sorted(chains)]
        print(f"{args.def_path}: {len(lengths)} chains hold {sum(lengths)} flops, "
              f"{min(lengths)} to {max(lengths)} a chain ({' '.join(map(str, lengths))})")
        print(f"{report.failures} failed")
        return 1 if report.failures else 0
    if not args.settings:
        parser.error("--settings is needed unless --chains-only")

    sizes, pin_left = read_lef_sizes(args.lef)
    lef_vias = read_lef_vias(args.lef)
    settings = read_settings(args.settings)
    design = read_def(args.def_path)
    report = Report()

    if args.routed:
        wired = sum(1 for _, layer, _, special in design["shapes"] if not special)
        report.check(wired > 0, f"routed DEF holds signal wiring ({wired} shapes)")
    check_utilization(report, design, settings, sizes, args.level, args.routed)
    check_supply_pattern(report, design, settings, args.level)
    if args.level == "top":
        boxes = check_partitions(report, design, sizes)
        check_partition_supplies(report, design, settings, read_lef_supply_pins(args.lef))
    else:
        check_supply_pieces(report, design, settings)
        boxes = macro_boxes(design, sizes, {MACRO})
        check_macros(report, design, sizes, pin_left, args.level)
        check_reserved_tracks(report, design, settings, lef_vias, args.routed)
    check_keepouts(report, design, settings, sizes, boxes)
    check_pins(report, design, args.level)
    check_layers(report, design, settings, args.level, lef_vias)
    check_chains(report, design, args.level)

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
