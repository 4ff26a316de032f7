#!/usr/bin/env python3

import argparse
import re
import sys

ROW_HEIGHT_UM = 0.27
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_components(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"FAIL {path}: no UNITS line or COMPONENTS section")
    cells = {}
    for name, master, rest in COMPONENT.findall(section.group(2)):
        if master.startswith("FILLER"):
            continue
        place = PLACE.search(rest)
        if not place:
            sys.exit(f"FAIL {path}: {name} is not placed")
        cells[name] = (master, int(place.group(2)), int(place.group(3)))
    if len(COMPONENT.findall(section.group(2))) != int(section.group(1)):
        sys.exit(f"FAIL {path}: {section.group(1)} components declared, another number read")
    return int(units.group(1)), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--max-changed-pct", type=float, default=3.0)
    parser.add_argument("--max-rows", type=float, default=2.0)
    args = parser.parse_args()

    units, base = read_components(args.base)
    _, revision = read_components(args.revision)
    row = ROW_HEIGHT_UM * units
    added = [name for name in revision if name not in base]
    removed = [name for name in base if name not in revision]
    resized = [name for name in base if name in revision and base[name][0] != revision[name][0]]
    moves = []
    for name in base:
        if name in revision and base[name][1:] != revision[name][1:]:
            dx = abs(base[name][1] - revision[name][1])
            dy = abs(base[name][2] - revision[name][2])
            moves.append((max(dx, dy) / row, name))
    moves.sort(reverse=True)
    changed_pct = 100.0 * (len(added) + len(resized)) / len(base)
    worst = moves[0] if moves else (0.0, "none")

    faults = 0
    verdict = "PASS" if changed_pct <= args.max_changed_pct else "FAIL"
    faults += verdict == "FAIL"
    print(f"{verdict} {args.level}: {len(added)} cells added and {len(resized)} resized of {len(base)}, "
          f"{changed_pct:.2f}% (at most {args.max_changed_pct}%)")
    verdict = "PASS" if worst[0] <= args.max_rows + 1e-9 else "FAIL"
    faults += verdict == "FAIL"
    print(f"{verdict} {args.level}: {len(moves)} cells moved, the furthest {worst[0]:.2f} rows ({worst[1]}; "
          f"at most {args.max_rows:g})")
    for rows, name in moves:
        if rows > args.max_rows + 1e-9:
            print(f"  {name} moved {rows:.2f} rows")
    verdict = "PASS" if not removed else "FAIL"
    faults += verdict == "FAIL"
    print(f"{verdict} {args.level}: {len(removed)} cells removed{': ' + ', '.join(removed[:5]) if removed else ''}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
