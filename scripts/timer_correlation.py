#!/usr/bin/env python3
# ======================================================================
# timer_correlation.py : an ECO stage's timer against sign-off's report
# ======================================================================
"""Compares the worst setup and hold slack of every mode and corner that
an ECO stage report tables with the figures of a sign-off report.json.

A difference over the limit passes only where the causes file names a
cause for that mode, corner and kind; every other one fails, and so does
a mode or corner that either side lacks, or a line of the table that
does not parse. A cause that no difference needs fails too, so the file
stays true of the layout.
"""

import argparse
import json
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$")


def read_table(path, title):
    """Rows of the table under the line that starts with the title."""
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith(title)]
    if len(starts) != 1:
        sys.exit(f"timer_correlation: {path} has {len(starts)} tables titled '{title}', not one")
    header = lines[starts[0] + 1].split()
    if header != ["mode", "corner", "setup", "hold"]:
        sys.exit(f"timer_correlation: the table in {path} has the header {header}")
    for line in lines[starts[0] + 2:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            sys.exit(f"timer_correlation: unparsed line in {path}: {line!r}")
        mode, corner, setup, hold = match.groups()
        rows[(mode, corner)] = {"setup": float(setup), "hold": float(hold)}
    if not rows:
        sys.exit(f"timer_correlation: the table in {path} has no rows")
    return rows


def read_causes(path):
    causes = {}
    if not path:
        return causes
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split(None, 3)
            if len(words) != 4 or words[2] not in ("setup", "hold"):
                sys.exit(f"timer_correlation: {path}:{number}: want MODE CORNER setup|hold CAUSE")
            causes[tuple(words[:3])] = words[3]
    return causes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the ECO stage's report")
    parser.add_argument("--title", required=True, help="start of the title line of its table")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--limit", type=float, default=0.010, help="largest difference in ns without a cause")
    parser.add_argument("--causes", help="file of MODE CORNER KIND CAUSE lines for larger differences")
    args = parser.parse_args()

    rows = read_table(args.report, args.title)
    causes = read_causes(args.causes)
    with open(args.signoff) as handle:
        figures = json.load(handle).get("figures", {})

    failures = 0
    used = set()
    print(f"{'mode':<11} {'corner':<16} {'kind':<5} {'stage':>9} {'sign-off':>9} {'diff':>8}  verdict")
    for (mode, corner), values in sorted(rows.items()):
        for kind in ("setup", "hold"):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key not in figures:
                print(f"{mode:<11} {corner:<16} {kind:<5} {values[kind]:9.4f} {'missing':>9}")
                failures += 1
                continue
            difference = values[kind] - figures[key]
            verdict = "within"
            if abs(difference) > args.limit:
                cause = causes.get((mode, corner, kind))
                if cause:
                    verdict = f"cause: {cause}"
                    used.add((mode, corner, kind))
                else:
                    verdict = "OVER, no cause named"
                    failures += 1
            print(f"{mode:<11} {corner:<16} {kind:<5} {values[kind]:9.4f} {figures[key]:9.4f} {difference:+8.4f}  {verdict}")
    signed = {tuple(re.match(r"(setup|hold)_slack_(.+)_((?:slow|typ|fast)_.+)_ns$", key).group(2, 3))
              for key in figures if re.match(r"(setup|hold)_slack_.+_(slow|typ|fast)_.+_ns$", key)}
    for mode, corner in sorted(signed - set(rows)):
        print(f"{mode:<11} {corner:<16} missing in the stage report")
        failures += 1
    for unused in sorted(set(causes) - used):
        print(f"timer_correlation: the cause for {' '.join(unused)} is not needed")
        failures += 1
    print(f"timer_correlation: {len(rows)} modes and corners, {failures} failures, limit {args.limit:.3f} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
