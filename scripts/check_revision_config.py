#!/usr/bin/env python3
"""Check that each revision configuration states the next stepping's rules.

The sign-off command takes the revision's hold uncertainty and transition
limit from no entry of a revision configuration (the locked limits file binds
first), so they stand only in the next stepping's SDC. This check reads each
revision configuration and that SDC, and fails unless:

- every mode of every configuration reads the next stepping's SDC last,
  after the level's own SDC of that mode;
- the SDC sets a hold uncertainty of at least the revision's on all clocks,
  and a max transition of at most the revision's on the design;
- every line of the SDC is a comment, blank, or one of those two commands.

Usage: check_revision_config.py --sdc eco/next_stepping.sdc CONFIG...
"""

import argparse
import re
import sys
import tomllib

HOLD_UNCERTAINTY_PS = 10.0
MAX_TRANSITION_PS = 90.0

HOLD = re.compile(r"^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[all_clocks\]$")
TRANSITION = re.compile(r"^set_max_transition\s+([0-9.]+)\s+\[current_design\]$")


def check_sdc(path):
    faults = []
    hold = None
    transition = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"{path}: {error.strerror}"]
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = HOLD.match(line)
        if match:
            hold = float(match.group(1))
            continue
        match = TRANSITION.match(line)
        if match:
            transition = float(match.group(1))
            continue
        faults.append(f"{path}:{number}: line not understood: {line}")
    if hold is None:
        faults.append(f"{path}: no hold uncertainty on all clocks")
    elif hold < HOLD_UNCERTAINTY_PS:
        faults.append(f"{path}: hold uncertainty {hold:g} ps, under the revision's {HOLD_UNCERTAINTY_PS:g} ps")
    if transition is None:
        faults.append(f"{path}: no max transition on the design")
    elif transition > MAX_TRANSITION_PS:
        faults.append(f"{path}: max transition {transition:g} ps, over the revision's {MAX_TRANSITION_PS:g} ps")
    return faults


def check_config(path, sdc):
    faults = []
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        return [f"{path}: cannot be read: {error}"]
    modes = config.get("mode", [])
    if not modes:
        faults.append(f"{path}: no mode")
    for mode in modes:
        name = mode.get("name", "?")
        files = mode.get("sdc", [])
        if isinstance(files, str):
            files = [files]
        if not files or files[-1] != sdc:
            faults.append(f"{path}: mode {name} does not read {sdc} last (reads {', '.join(files) or 'nothing'})")
        elif len(files) < 2:
            faults.append(f"{path}: mode {name} reads {sdc} without the level's own SDC")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("configs", nargs="+")
    args = parser.parse_args()
    faults = check_sdc(args.sdc)
    for path in args.configs:
        found = check_config(path, args.sdc)
        faults += found
        print(f"{'FAIL' if found else 'PASS'} {path}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{len(faults)} faults")
        return 1
    print(f"PASS {args.sdc}: hold uncertainty and max transition of the revision")
    return 0


if __name__ == "__main__":
    sys.exit(main())
