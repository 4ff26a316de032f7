#!/usr/bin/env python3
"""Write a copy of the top's routed DEF with one added net whose M6 wire runs
along a partition copy's first VDD pin track, between its pin pieces: the
refusal case of the partition wiring check."""

import argparse
import re
import sys


def first_vdd_track(lef_path, master):
    """Centre y and x extent of the first M6 VDD pin piece of the master, in microns."""
    macro = pin = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro == master:
                pin = words[1]
            elif words[0] == "RECT" and pin == "VDD":
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                return (y0 + y1) / 2, x0, x1
    sys.exit(f"FAIL no VDD pin piece of {master} in {lef_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--master", required=True)
    parser.add_argument("--inst", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    centre, x0, x1 = first_vdd_track(args.lef, args.master)
    units = None
    origin = None
    added = 0
    with open(args.def_path) as source, open(args.out, "w") as out:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s*-\s+" + re.escape(args.inst) + r"\s+\S+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
            if match:
                origin = (int(match.group(1)), int(match.group(2)))
            nets = re.match(r"NETS (\d+) ;", line)
            if nets and origin and units:
                out.write(f"NETS {int(nets.group(1)) + 1} ;\n")
                # One micron of wire, ending two microns short of the pin piece.
                y = origin[1] + round(centre * units)
                end = origin[0] + round((x0 - 2.0) * units)
                out.write(f"    - case_cross_wire + ROUTED M6 ( {end - units} {y} ) ( {end} * ) ;\n")
                added += 1
                continue
            out.write(line)
    if added != 1:
        sys.exit(f"FAIL no wire added ({args.inst} at {origin}, units {units})")
    print(f"added an M6 wire of case_cross_wire in {args.inst} on the track at y {centre:.3f} um")


if __name__ == "__main__":
    main()
