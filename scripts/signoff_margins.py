#!/usr/bin/env python3
"""Write the table of sign-off margins from the sign-off reports.

Reads build/signoff/NAME/report.json of each level of both revisions and
prints a reStructuredText table: the verdict, setup and hold slack in each
mode at SS and FF (register and port paths together), the worst transition
of any pin and at register clock pins, clock skew of the port registers,
static IR drop on each rail, utilization and power. Every figure is read
from an item of the report; a missing report, check or item, or a text that
cannot be read, stops the script with an error.

Usage: signoff_margins.py --reports build/signoff --commit COMMIT > doc/margins.rst
"""

import argparse
import json
import re
import sys

LEVELS = ["rob_bank", "rob_tagger", "rob_top", "rob_bank_eco", "rob_tagger_eco", "rob_top_eco"]
HEADS = ["bank", "tagger", "top", "bank ECO", "tagger ECO", "top ECO"]


class Missing(Exception):
    pass


def load(folder, name):
    path = f"{folder}/{name}/report.json"
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")


def item(report, check, name):
    checks = report.get("checks", {})
    if check not in checks:
        raise Missing(f"{report.get('name')}: no check {check}")
    for entry in checks[check]["items"]:
        if entry["name"] == name:
            return entry
    raise Missing(f"{report.get('name')}: no item {check}:{name}")


def number(text, pattern, what):
    match = re.search(pattern, text)
    if not match:
        raise Missing(f"cannot read {what} from: {text}")
    return float(match.group(1))


def slack_ps(report, kind, mode, corner):
    worst = None
    for prefix in ("", "output_"):
        entry = item(report, "slack", f"{prefix}{kind}/{mode}/{corner}")
        value = number(entry["text"], r"^(-?[0-9.eE+-]+) ns", "slack") * 1000
        worst = value if worst is None else min(worst, value)
    return f"{worst:+.3f}" if abs(worst) < 0.1 else f"{worst:+.1f}"


def worst_slew_ps(report, mode):
    worst = 0.0
    limit = None
    for corner in ("SS", "TT", "FF"):
        text = item(report, "electrical", f"slew/{mode}/{corner}")["text"]
        worst = max(worst, number(text, r"worst \S+ ([0-9.]+) ns", "slew") * 1000)
        limit = number(text, r"at most ([0-9.]+)\)", "slew limit") * 1000
    return f"{worst:.1f} ({limit:.0f})"


def clock_slew_ps(report):
    text = item(report, "clocks", "slew/func/TT")["text"]
    return f"{number(text, r'^([0-9.]+) ps', 'clock slew'):.1f} (60)"


def port_skew_ps(report, corner):
    text = item(report, "clocks", f"port_skew/func/{corner}/clk")["text"]
    skew = number(text, r"^([0-9.eE+-]+) ns", "port skew") * 1000
    limit = number(text, r"at most ([0-9.]+)\)", "port skew limit") * 1000
    return f"{skew:.1f} ({limit:.1f})"


def ir_pct(report, net):
    text = item(report, "ir", f"drop/{net}")["text"]
    drop = number(text, r"^([0-9.]+) %", "IR drop")
    limit = number(text, r"at most ([0-9.]+)\)", "IR limit")
    return f"{drop:.2f}% ({limit:g})"


def figure(report, name, form):
    figures = report.get("figures", {})
    if name not in figures:
        raise Missing(f"{report.get('name')}: no figure {name}")
    return form.format(figures[name])


ROWS = [
    ("Verdict", lambda r: r["verdict"].split()[0] if isinstance(r.get("verdict"), str) else str(r.get("verdict"))),
    ("Setup, func, SS (ps)", lambda r: slack_ps(r, "setup", "func", "SS")),
    ("Setup, func, FF (ps)", lambda r: slack_ps(r, "setup", "func", "FF")),
    ("Setup, shift, SS (ps)", lambda r: slack_ps(r, "setup", "shift", "SS")),
    ("Hold, func, SS (ps)", lambda r: slack_ps(r, "hold", "func", "SS")),
    ("Hold, func, FF (ps)", lambda r: slack_ps(r, "hold", "func", "FF")),
    ("Hold, shift, FF (ps)", lambda r: slack_ps(r, "hold", "shift", "FF")),
    ("Worst pin transition, func (ps, limit)", lambda r: worst_slew_ps(r, "func")),
    ("Clock pin transition, TT (ps, limit)", clock_slew_ps),
    ("Port register skew, SS (ps, limit)", lambda r: port_skew_ps(r, "SS")),
    ("Port register skew, FF (ps, limit)", lambda r: port_skew_ps(r, "FF")),
    ("IR drop, VDD (limit %)", lambda r: ir_pct(r, "VDD")),
    ("IR drop, VSS (limit %)", lambda r: ir_pct(r, "VSS")),
    ("Utilization (%)", lambda r: figure(r, "utilisation_pct", "{:.1f}")),
    ("Power at the workload (mW)", lambda r: figure(r, "power_mw", "{:.1f}")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/signoff")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--not-run", action="append", default=[], choices=LEVELS,
                        help="a level whose run is left out on purpose; its column reads 'not run'")
    args = parser.parse_args()
    try:
        reports = [None if name in args.not_run else load(args.reports, name) for name in LEVELS]
        cells = [["not run" if report is None else row[1](report) for report in reports] for row in ROWS]
    except (Missing, KeyError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    widths = [max(len(row[0]) for row in ROWS)] + [
        max(len(HEADS[i]), *(len(line[i]) for line in cells)) for i in range(len(LEVELS))]
    rule = " ".join("=" * width for width in widths)
    print(".. Generated by scripts/signoff_margins.py from the sign-off reports; do not edit.")
    print()
    print(f"Sign-off margins at commit {args.commit}")
    print("=" * len(f"Sign-off margins at commit {args.commit}"))
    print()
    print("Each figure is the worst of its items in the whole sign-off run of each level")
    print("(``signoff run signoff/NAME.toml``), register and port paths together. A limit")
    print("stands in brackets where the report gives one.")
    if args.not_run:
        print("The runs of " + ", ".join(args.not_run) + " were not made for this table.")
    print()
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(["Figure"] + HEADS, widths)).rstrip())
    print(rule)
    for row, line in zip(ROWS, cells):
        print(" ".join(text.ljust(width) for text, width in zip([row[0]] + line, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
