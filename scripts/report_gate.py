#!/usr/bin/env python3
# ======================================================================
# report_gate.py : landing gate on a project report's last line
# ======================================================================
"""Pass a report that ran to its end and either passed or missed only
what signoff/pending lists under NAME:ITEM."""

import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    args = parser.parse_args()

    if not args.log.is_file():
        print(f"{args.name}: FAIL, no log {args.log}")
        return 1
    lines = [line.strip() for line in args.log.read_text(errors="replace").splitlines() if line.strip()]
    last = next((line for line in reversed(lines) if line.startswith(f"{args.name}:")), None)
    if last is None:
        print(f"{args.name}: FAIL, the report printed no verdict (crash or time-out)")
        return 1
    if last == f"{args.name}: pass":
        print(last)
        return 0

    match = re.fullmatch(rf"{re.escape(args.name)}: misses (\S+(?: \S+)*)", last)
    if match is None:
        print(f"{args.name}: FAIL, the report did not complete: {last}")
        return 1
    listed = pending_keys(args.pending) if args.pending.is_file() else set()
    unlisted = [item for item in match.group(1).split() if f"{args.name}:{item}" not in listed]
    if unlisted:
        print(f"{args.name}: FAIL, misses not in {args.pending}: {' '.join(unlisted)}")
        return 1
    print(f"{args.name}: open, every miss listed in {args.pending}: {match.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
