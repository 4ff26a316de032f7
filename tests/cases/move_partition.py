#!/usr/bin/env python3
"""Write a copy of a DEF with one component moved, for the refusal case of the floorplan check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--inst", required=True)
    parser.add_argument("--dx", type=int, required=True, help="database units east")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pattern = re.compile(r"^(\s*-\s+" + re.escape(args.inst) + r"\s+\S+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*)(-?\d+)")
    moved = 0
    with open(args.def_path) as source, open(args.out, "w") as out:
        for line in source:
            match = pattern.match(line)
            if match:
                line = line[:match.start(2)] + str(int(match.group(2)) + args.dx) + line[match.end(2):]
                moved += 1
            out.write(line)
    if moved != 1:
        sys.exit(f"FAIL {args.inst}: {moved} placements found in {args.def_path}, one wanted")
    print(f"moved {args.inst} {args.dx} database units east")


if __name__ == "__main__":
    main()
