#!/usr/bin/env python3
# ======================================================================
# spef_corner.py : SPEF capacitance scaled for one corner
# ======================================================================
"""Copies a SPEF file with every capacitance multiplied by one factor:
each net's total, its ground capacitances and its couplings. Resistances
stay. Sign-off times the slow corner at 1.12 times the nominal
capacitance and the fast corner at 0.88, and the flow's timer reads the
same.

The copy fails on a capacitance unit other than 1 PF, on a file without
nets, and on any line of a capacitance section that does not parse.
"""

import argparse
import os
import re
import sys

GROUND = re.compile(r"^(\d+)\s+(\S+)\s+([-+0-9.eE]+)\s*$")
COUPLING = re.compile(r"^(\d+)\s+(\S+)\s+(\S+)\s+([-+0-9.eE]+)\s*$")
D_NET = re.compile(r"^\*D_NET\s+(\S+)\s+([-+0-9.eE]+)\s*$")


def fail(message):
    sys.exit(f"spef_corner: {message}")


def scale(source, target, factor):
    """Writes target from source; returns the nets and values scaled."""
    nets = 0
    values = 0
    units = 0
    section = None
    with open(source) as reader, open(target + ".new", "w") as writer:
        for number, line in enumerate(reader, 1):
            if line.startswith("*"):
                keyword = line.split(None, 1)[0]
                if keyword == "*C_UNIT":
                    if line.split() != ["*C_UNIT", "1", "PF"]:
                        fail(f"{source}:{number}: {line.strip()}, not 1 PF")
                    units += 1
                elif keyword == "*D_NET":
                    match = D_NET.match(line)
                    if not match:
                        fail(f"{source}:{number}: unparsed net head {line.strip()!r}")
                    line = f"*D_NET {match.group(1)} {float(match.group(2)) * factor:.6g}\n"
                    nets += 1
                    section = "*D_NET"
                elif keyword in ("*CAP", "*RES", "*CONN", "*END", "*NAME_MAP", "*PORTS"):
                    section = keyword
                elif section == "*CAP":
                    fail(f"{source}:{number}: unparsed capacitance {line.strip()!r}")
            elif section == "*CAP" and line.strip():
                ground = GROUND.match(line)
                coupling = COUPLING.match(line) if not ground else None
                if ground:
                    index, node, value = ground.groups()
                    line = f"{index} {node} {float(value) * factor:.6g}\n"
                elif coupling:
                    index, first, second, value = coupling.groups()
                    line = f"{index} {first} {second} {float(value) * factor:.6g}\n"
                else:
                    fail(f"{source}:{number}: unparsed capacitance {line.strip()!r}")
                values += 1
            writer.write(line)
    if units != 1 or nets == 0:
        os.remove(target + ".new")
        fail(f"{source} holds {nets} nets and {units} capacitance units")
    os.replace(target + ".new", target)
    return nets, values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if args.factor <= 0:
        fail("the factor must be positive")
    if os.path.abspath(args.source) == os.path.abspath(args.target):
        fail(f"{args.target} would overwrite its source")
    nets, values = scale(args.source, args.target, args.factor)
    print(f"spef_corner: {args.target}: {nets} nets, {values} capacitances times {args.factor:g}")


if __name__ == "__main__":
    main()
