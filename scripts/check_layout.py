#!/usr/bin/env python3
"""Holds each level's final layout summary to met timing and a clean route,
unless signoff/pending lists the miss."""

import argparse
import sys

# Each figure, the bar it must meet, and the pending check that may list a miss.
RULES = [
    ("setup_wns_ss_ps", ">=", 0.0, "slack"),
    ("setup_wns_ff_ps", ">=", 0.0, "slack"),
    ("hold_wns_ss_ps", ">=", 0.0, "slack"),
    ("hold_wns_ff_ps", ">=", 0.0, "slack"),
    ("router_violations", "==", 0.0, "routing"),
    ("antenna_violations", "==", 0.0, "antenna"),
    ("grid_faults", "==", 0.0, "grid"),
    ("name_clashes", "==", 0.0, "structure"),
]


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 2:
                raise ValueError(f"{path}:{number}: no value for {words[0]}")
            figures[words[0]] = words[1:]
    return figures


def read_pending(path):
    listed = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            item = line.split()[0]
            # Rows of the project's own checks have keys without a level.
            if ":" in item:
                listed.add(item)
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="rob_bank, rob_tagger or rob_top")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        figures = read_summary(args.summary)
        listed = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    opened = 0
    for name, relation, bar, check in RULES:
        if name not in figures:
            print(f"FAIL {name} missing from {args.summary}")
            failures += 1
            continue
        try:
            value = float(figures[name][0])
        except ValueError:
            print(f"FAIL {name} is not a number: {' '.join(figures[name])}")
            failures += 1
            continue
        met = value >= bar if relation == ">=" else value == bar
        if met:
            print(f"PASS {name} {value:g}")
        elif f"{args.design}:{check}" in listed:
            print(f"OPEN {name} {value:g}, listed as {args.design}:{check}")
            opened += 1
        else:
            print(f"FAIL {name} {value:g} (must be {relation} {bar:g})")
            failures += 1
    print(f"{args.design}: {failures} failed, {opened} open")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
