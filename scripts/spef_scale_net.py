#!/usr/bin/env python3
# ======================================================================
# spef_scale_net.py : one net's parasitics scaled, for a what-if timing
# ======================================================================
"""Copies SPEF files with the resistances of one net multiplied by one
factor and its wire capacitances (ground and coupling, and the net's
total) by another. Pin capacitances of the net and every other net stay
as they are. A what-if timing of the copy estimates what a wider or a
shorter wire on that net would give without routing it.

The copy fails if the net is missing from the name map, has no D_NET
section or no resistance, or if a line of its section does not parse.
"""

import argparse
import os
import re
import sys

RES = re.compile(r"^(\d+)\s+(\S+)\s+(\S+)\s+([-+0-9.eE]+)\s*$")
GROUND = re.compile(r"^(\d+)\s+(\S+)\s+([-+0-9.eE]+)\s*$")
COUPLING = re.compile(r"^(\d+)\s+(\S+)\s+(\S+)\s+([-+0-9.eE]+)\s*$")


def fail(message):
    sys.exit(f"spef_scale_net: {message}")


def scale(source, target, net, resistance, capacitance):
    """Writes target from source; returns the counts of scaled values."""
    with open(source) as handle:
        lines = handle.read().splitlines()
    index = None
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and not re.match(r"^\*\d+\s", line):
                break
            fields = line.split()
            if len(fields) == 2 and fields[1] == net:
                index = fields[0]
                break
    if index is None:
        fail(f"{source} names no net {net}")
    section = None
    found = False
    done = False
    counts = {"res": 0, "cap": 0}
    out = []
    for line in lines:
        if line.startswith("*D_NET "):
            fields = line.split()
            if fields[1] == index:
                if found:
                    fail(f"{source} has two D_NET sections for {net}")
                found = True
                section = "head"
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * capacitance:.6g}"
            else:
                section = None
        elif section is not None:
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                done = True
            elif not line.strip() or section == "conn":
                pass
            elif section == "res":
                match = RES.match(line)
                if not match:
                    fail(f"unparsed resistance of {net}: {line!r}")
                number, first, second, value = match.groups()
                line = f"{number} {first} {second} {float(value) * resistance:.6g}"
                counts["res"] += 1
            elif section == "cap":
                ground = GROUND.match(line)
                coupling = COUPLING.match(line)
                if ground:
                    number, node, value = ground.groups()
                    # A pin's own capacitance is the cell's; the wire's
                    # share on an inner node scales with the wire.
                    if node.startswith(index + ":"):
                        line = f"{number} {node} {float(value) * capacitance:.6g}"
                        counts["cap"] += 1
                elif coupling:
                    number, first, second, value = coupling.groups()
                    line = f"{number} {first} {second} {float(value) * capacitance:.6g}"
                    counts["cap"] += 1
                else:
                    fail(f"unparsed capacitance of {net}: {line!r}")
            else:
                fail(f"unparsed line in the section of {net}: {line!r}")
        out.append(line)
    if not found or not done:
        fail(f"{source} has no complete D_NET section for {net}")
    if counts["res"] == 0:
        fail(f"{net} has no resistance in {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--net", required=True)
    parser.add_argument("--resistance", type=float, required=True)
    parser.add_argument("--capacitance", type=float, required=True)
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("spef", nargs="+")
    args = parser.parse_args()
    if args.resistance <= 0 or args.capacitance <= 0:
        fail("the factors must be positive")
    os.makedirs(args.out, exist_ok=True)
    for source in args.spef:
        target = os.path.join(args.out, os.path.basename(source))
        if os.path.abspath(target) == os.path.abspath(source):
            fail(f"{target} would overwrite its source")
        counts = scale(source, target, args.net, args.resistance, args.capacitance)
        print(f"spef_scale_net: {target}: {args.net}, {counts['res']} resistances times "
              f"{args.resistance:g}, {counts['cap']} wire capacitances times {args.capacitance:g}")


if __name__ == "__main__":
    main()
