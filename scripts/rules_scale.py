#!/usr/bin/env python3
# ======================================================================
# rules_scale.py : extraction rules with the capacitance scaled
# ======================================================================
"""Copies an extraction rules file with every capacitance multiplied by
one factor: the coupling and fringe columns of the OVER, UNDER,
DIAGUNDER and OVERUNDER tables. Resistance tables (RESOVER) and every
resistance column stay. An extraction with the copy reads the slow
corner's capacitance as sign-off times it.

The copy fails on a table row that does not parse and on a file with no
capacitance table.
"""

import argparse
import os
import re
import sys

HEAD = re.compile(r"^Metal\s+\d+\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def fail(message):
    sys.exit(f"rules_scale: {message}")


def scale(source, target, factor):
    kind = None
    in_table = False
    rows = 0
    with open(source) as reader, open(target + ".new", "w") as writer:
        for number, line in enumerate(reader, 1):
            text = line.strip()
            head = HEAD.match(text)
            if head:
                kind = head.group(1)
                in_table = False
            elif text.startswith("DIST count"):
                in_table = True
            elif text.startswith("END DIST"):
                in_table = False
            elif in_table and text:
                fields = text.split()
                if len(fields) != 4 or not all(NUMBER.match(field) for field in fields):
                    fail(f"{source}:{number}: unparsed table row {text!r}")
                if kind != "RESOVER":
                    distance, coupling, fringe, resistance = fields
                    line = (f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} "
                            f"{resistance}\n")
                    rows += 1
            writer.write(line)
    if rows == 0:
        os.remove(target + ".new")
        fail(f"{source} holds no capacitance table")
    os.replace(target + ".new", target)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if args.factor <= 0:
        fail("the factor must be positive")
    rows = scale(args.source, args.target, args.factor)
    print(f"rules_scale: {args.target}: {rows} rows, capacitance times {args.factor:g}")


if __name__ == "__main__":
    main()
