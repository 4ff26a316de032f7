#!/usr/bin/env python3
"""Drop along the top's M7 straps over a partition, from the partition's own pin currents.

A partition's own static IR run holds its supply pins ideal and writes the
current of every wire and via of its grid. The VIA56 cuts under its M6 pin
pieces carry the current that leaves the partition at each piece, so this
script reads them as the loads that each piece puts on the top's M7 strap
above it. Each strap is taken as a line fed without loss where the chip's M8
straps cross it (scripts/power_sources.py), with the VIA67 cuts of each piece
in series, and the worst drop is found for two placements of the same total
current: as the partition's own run distributes it over its pieces, and spread
evenly over all pieces of the net. The second is how the top's sign-off run
places a partition's current (at the middles of its pin shapes, as its
current file shows), so the difference is the margin that the top's share
must hold.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_sources import read_m8  # noqa: E402

VOLTS = 0.7


def read_piece_currents(path):
    """(x, y) of each VIA56 node pair's M5 end, in um of the partition, and its current in A."""
    pieces = defaultdict(float)
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 7:
            sys.exit(f"FAIL {path}: not a current file of seven columns")
        for row in rows:
            if len(row) != 7:
                sys.exit(f"FAIL {path}: unparsed line {row}")
            layers = {row[0], row[3]}
            if layers != {"M5", "M6"}:
                continue
            end = 0 if row[0] == "M5" else 3
            pieces[(round(float(row[end + 1]), 3), round(float(row[end + 2]), 3))] += abs(float(row[6]))
    if not pieces:
        sys.exit(f"FAIL {path}: no VIA56 current found")
    return pieces


def read_origin(def_path, inst):
    pattern = re.compile(r"^\s*-\s+" + re.escape(inst) + r"\s+\S+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = pattern.match(line)
            if match:
                return int(match.group(1)) / units, int(match.group(2)) / units
    sys.exit(f"FAIL {def_path}: no placement of {inst}")


def segment_drops(loads, feeds, ohm_per_um):
    """Worst drop in V on one strap with point loads [(y, amps)] and ideal feeds at the given y."""
    worst = 0.0
    feeds = sorted(feeds)
    below = [load for load in loads if load[0] < feeds[0]]
    above = [load for load in loads if load[0] > feeds[-1]]
    for tail, feed, sign in ((below, feeds[0], -1), (above, feeds[-1], 1)):
        # A strap's end beyond the last feed hangs from it.
        for y, _ in tail:
            drop = sum(amps * min(abs(y - feed), abs(other - feed)) for other, amps in tail) * ohm_per_um
            worst = max(worst, drop)
    for low, high in zip(feeds, feeds[1:]):
        span = high - low
        inside = [(y - low, amps) for y, amps in loads if low <= y <= high]
        for x, _ in inside:
            drop = 0.0
            for a, amps in inside:
                drop += amps * (x * (span - a) if x <= a else (span - x) * a) / span
            worst = max(worst, drop * ohm_per_um)
    return worst


def strap_drop(pieces, origin_y, net, top_height, ohm_per_um, via_ohms, step, phase, m8):
    # The solver's nodes lie on the VIA56 cuts, a few tens of nm beside the
    # strap's centre, so each load goes to the strap slot nearest it.
    columns = defaultdict(list)
    for (x, y), amps in pieces.items():
        strap = round(phase + step * round((x - phase) / step), 3)
        columns[strap].append((y + origin_y, amps))
    pitch, first = m8
    feeds = []
    y = first[net]
    while y <= top_height:
        feeds.append(y)
        y += pitch
    worst = (0.0, None)
    for x, loads in columns.items():
        drop = segment_drops(loads, feeds, ohm_per_um) + max(amps for _, amps in loads) * via_ohms
        worst = max(worst, (drop, x))
    column_amps = max(sum(amps for _, amps in loads) for loads in columns.values())
    return worst, column_amps, len(columns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="name for the report")
    parser.add_argument("--ir-dir", required=True, help="the partition's sign-off ir folder (NET.current.csv)")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--inst", required=True, help="a copy of the partition in the top")
    parser.add_argument("--width", type=float, required=True, help="M7 strap width in um")
    parser.add_argument("--sheet", type=float, default=0.401, help="M7 ohms a square, as sign-off takes it")
    parser.add_argument("--via", type=float, default=8.2, help="ohms of one VIA67 cut, as sign-off takes it")
    parser.add_argument("--cuts", type=int, default=3, help="VIA67 cuts on each pin piece")
    parser.add_argument("--top-height", type=float, default=322.11)
    parser.add_argument("--top-settings", required=True, help="the top's layout settings, with the chip's M8 grid")
    parser.add_argument("--settings", required=True, help="the partition's layout settings (supply_pitch, supply_phase)")
    args = parser.parse_args()

    _, origin_y = read_origin(args.top_def, args.inst)
    m8 = read_m8(args.top_settings)
    settings = dict(line.split(None, 1) for line in open(args.settings) if len(line.split(None, 1)) == 2)
    if any(key not in settings for key in ("supply_pitch", "supply_phase", "supply_bundle")):
        sys.exit(f"FAIL {args.settings}: no supply_pitch, supply_phase or supply_bundle")
    step = float(settings["supply_pitch"]) / (2 * int(settings["supply_bundle"]))
    phase = float(settings["supply_phase"])
    ohm_per_um = args.sheet / args.width
    via_ohms = args.via / args.cuts
    for net in ("VDD", "VSS"):
        path = Path(args.ir_dir) / f"{net}.current.csv"
        if not path.exists():
            sys.exit(f"FAIL {path}: missing")
        pieces = read_piece_currents(path)
        total = sum(pieces.values())
        (own, x_own), column_amps, columns = strap_drop(pieces, origin_y, net, args.top_height, ohm_per_um, via_ohms,
                                                       step, phase, m8)
        even = {key: total / len(pieces) for key in pieces}
        (spread, _), even_column, _ = strap_drop(even, origin_y, net, args.top_height, ohm_per_um, via_ohms,
                                                  step, phase, m8)
        print(f"{args.partition} {net}: {total * 1e3:.1f} mA over {len(pieces)} pieces in {columns} strap columns; "
              f"M7 {args.width} um wide; worst strap drop {own * 1e3:.2f} mV ({100 * own / VOLTS:.2f}%) "
              f"at x {x_own} with the partition's own currents (busiest column {column_amps * 1e3:.1f} mA), "
              f"{spread * 1e3:.2f} mV ({100 * spread / VOLTS:.2f}%) spread evenly (column {even_column * 1e3:.1f} mA)")


if __name__ == "__main__":
    main()
