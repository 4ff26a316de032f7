#!/usr/bin/env python3
"""Hold the cell mix of a placed or routed DEF to its Vt, hold-buffer and
utilization targets."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PLACED_ABOVE, PLACED_BELOW, UTILIZATION  # noqa: E402

# TARGETS

MAX_SLVT_SHARE = 0.35
MAX_HOLD_SHARE = 0.07
ROW_HEIGHT = 0.27
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")      # taps, endcaps, fill and decap
HOLD_PREFIX = "hold"            # instances that hold repair inserts
DELAY_CELL = re.compile(r"^HB\d")


# READERS

def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    components = []
    rows = []
    units = None
    section = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("ROW "):
                words = text.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif text.startswith("COMPONENTS "):
                section = True
            elif text.startswith("END COMPONENTS"):
                section = False
            elif section:
                statement += " " + text
                if text.endswith(";"):
                    words = statement.split()
                    if words[0] != "-":
                        raise ValueError(f"unparsed component in {path}: {statement.strip()}")
                    components.append((words[1].replace("\\", ""), words[2]))
                    statement = ""
    if units is None or not rows or not components:
        raise ValueError(f"{path} lacks units, rows or components")
    return components, rows, units


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0
        self.open = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1

    def note(self, text):
        print("OPEN " + text)
        self.open += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--hold-repaired", action="store_true",
                        help="the DEF comes from a stage after hold repair")
    args = parser.parse_args()

    areas = read_liberty_areas(args.liberty)
    sizes = read_lef_sizes(args.lef)
    components, rows, units = read_def(args.def_path)
    report = Report()

    # STANDARD CELLS BY VT
    flavours = Counter()
    flavour_area = Counter()
    hold_count = 0
    hold_area = 0.0
    missing = set()
    for name, master in components:
        match = STANDARD_CELL.match(master)
        if not match or PHYSICAL_ONLY.match(master):
            continue
        if master not in areas:
            missing.add(master)
            continue
        flavours[match.group(2)] += 1
        flavour_area[match.group(2)] += areas[master]
        if name.startswith(HOLD_PREFIX) or DELAY_CELL.match(master):
            hold_count += 1
            hold_area += areas[master]
    if missing:
        report.check(False, f"Liberty area for every cell ({len(missing)} missing: {', '.join(sorted(missing)[:4])})")
        return 1
    cells = sum(flavours.values())
    cell_area = sum(flavour_area.values())
    if cells == 0:
        report.check(False, "standard cells in the DEF (none found)")
        return 1
    print(f"{args.level}: {cells} standard cells, {cell_area:.1f} um2, taps, fill and decap left out")
    for flavour in ("R", "L", "SL"):
        print(f"  {flavour:2s} {flavours[flavour]:7d} cells {100 * flavours[flavour] / cells:5.1f}%  "
              f"{100 * flavour_area[flavour] / cell_area:5.1f}% of the area")
    slvt = flavours["SL"] / cells
    report.check(slvt <= MAX_SLVT_SHARE,
                 f"SLVT share {100 * slvt:.1f}% of standard cells (at most {100 * MAX_SLVT_SHARE:.0f}%)")

    # HOLD BUFFERS
    hold = hold_area / cell_area
    text = (f"hold-buffer area {100 * hold:.2f}% of cell area, {hold_count} cells "
            f"(at most {100 * MAX_HOLD_SHARE:.0f}%)")
    if args.hold_repaired:
        report.check(hold <= MAX_HOLD_SHARE, text)
    else:
        report.note(text + ", hold repair not run")

    # UTILIZATION
    # The same measure as the floorplan check's placed utilization: every
    # cell but fill and decap, taps and macros included, over the rows.
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[2] for r in rows)
    y1 = max(r[1] for r in rows) / units + ROW_HEIGHT
    core = (x1 - x0) / units * (y1 - y0 / units)
    placed = 0.0
    unsized = set()
    for _, master in components:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unsized.add(master)
            continue
        placed += sizes[master]
    if unsized:
        report.check(False, f"LEF size for every master ({', '.join(sorted(unsized)[:4])} missing)")
    elif args.level in UTILIZATION:
        target = UTILIZATION[args.level]
        utilization = placed / core
        report.check(target - PLACED_BELOW <= utilization <= target + PLACED_ABOVE,
                     f"utilization {100 * utilization:.1f}% against {100 * target:.0f}% "
                     f"(-{100 * PLACED_BELOW:.0f} to +{100 * PLACED_ABOVE:.0f} points)")
    else:
        print(f"utilization {100 * placed / core:.1f}% (no target at this level)")

    print(f"{report.failures} failed, {report.open} open")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
