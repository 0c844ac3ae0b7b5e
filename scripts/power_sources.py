#!/usr/bin/env python3
# ======================================================================
# power_sources.py : supply feed points under the chip's straps
# ======================================================================

import argparse
import os
import shlex
import sys

# ----------------------------------------------------------------------
# Chip straps
# ----------------------------------------------------------------------

# The integration notes, section 5 (Power): TopMetal2 straps run east
# to west, 10 um wide, VDD and VSS alternating at 100 um, so each net's
# straps are 200 um apart, with VDD centred at 50 um above the die's
# lower edge and VSS at 150 um (the notes' table of feed points), and the
# chip must place its straps in that phase.
STRAP_LAYER = "TopMetal2"
STRAP_WIDTH = 10.0
STRAP_PITCH = {"VDD": 200.0, "VSS": 200.0}
STRAP_FIRST = {"VDD": 50.0, "VSS": 150.0}

# The block's supply pins are its upright stripes on this layer.
STRIPE_LAYER = "TopMetal1"
NETS = ("VDD", "VSS")


# ----------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------

def statements(path, section):
    """Yields the token lists of one section's statements, and the header's."""
    header, inside, tokens = [], False, []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                elif words[0] in ("UNITS", "DIEAREA"):
                    header.append(words)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                break
            for word in words:
                if word == ";":
                    yield header, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if not inside:
        raise SystemExit(f"power_sources: {path} has no {section} section")


def die_and_units(header, path):
    units, die = None, None
    for words in header:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    if units is None or die is None:
        raise SystemExit(f"power_sources: {path} gives no UNITS or DIEAREA ahead of SPECIALNETS")
    return units, tuple(value / units for value in die)


def points(tokens, start):
    """Reads '( x y [ext] )' groups from start, with '*' for a repeated value."""
    found, index, last = [], start, (None, None)
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        x, y = tokens[index + 1], tokens[index + 2]
        x = last[0] if x == "*" else float(x)
        y = last[1] if y == "*" else float(y)
        last = (x, y)
        found.append(last)
        index = close + 1
    return found, index


def net_shapes(tokens, layer):
    """Rectangles (x1, y1, x2, y2) in DEF units of one net's special wiring on layer."""
    shapes, index = [], 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            wire_layer, width = tokens[index + 1], float(tokens[index + 2])
            index += 3
            if word == "SHIELD":
                index += 1
            while index < len(tokens) and tokens[index] == "+":
                index += 3 if tokens[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
            path, index = points(tokens, index)
            if wire_layer != layer:
                continue
            half = width / 2
            for (x1, y1), (x2, y2) in zip(path, path[1:]):
                if x1 == x2:
                    shapes.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                elif y1 == y2:
                    shapes.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        elif word == "RECT" and index > 0 and tokens[index - 1] == "+":
            rect_layer = tokens[index + 1]
            corners, index = points(tokens, index + 2)
            if rect_layer == layer and len(corners) == 2:
                (x1, y1), (x2, y2) = corners
                shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            index += 1
    return shapes


def stripes(path):
    """Upright stripes of each supply net in um, and the die."""
    found = {net: [] for net in NETS}
    units, die = None, None
    for header, tokens in statements(path, "SPECIALNETS"):
        if units is None:
            units, die = die_and_units(header, path)
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in found:
            continue
        for x1, y1, x2, y2 in net_shapes(tokens, STRIPE_LAYER):
            if y2 - y1 > x2 - x1:
                found[tokens[1]].append(tuple(value / units for value in (x1, y1, x2, y2)))
    for net, shapes in found.items():
        if not shapes:
            raise SystemExit(f"power_sources: {path} has no {STRIPE_LAYER} stripe on {net}")
    return found, die


# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

def strap_centres(net, die):
    centres, y = [], die[1] + STRAP_FIRST[net]
    while y + STRAP_WIDTH / 2 <= die[3] + 1e-9:
        centres.append(y)
        y += STRAP_PITCH[net]
    return centres


def feed_points(net_stripes, die):
    feeds = {}
    for net, shapes in net_stripes.items():
        found = set()
        for y in strap_centres(net, die):
            for x1, y1, x2, y2 in shapes:
                x = (x1 + x2) / 2
                if y1 <= y <= y2 and die[0] <= x <= die[2]:
                    found.add((round(x, 3), round(y, 3)))
        if not found:
            raise SystemExit(f"power_sources: no {STRAP_LAYER} strap of {net} crosses a {STRIPE_LAYER} stripe")
        feeds[net] = sorted(found)
    return feeds


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def toml_text(feeds, command):
    lines = [f"# Generated by `{command}`: rerun it rather than edit this file.",
             f"# A feed point lies at each crossing of a {STRAP_LAYER} strap of the chip with a",
             f"# {STRIPE_LAYER} stripe of the same net.",
             "",
             "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for x, y in feeds[net]:
            lines.append(f'    ["{STRIPE_LAYER}", {x:9.3f}, {y:9.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Feed points of the block's supply stripes under the chip's straps.")
    parser.add_argument("def_file", help="DEF with the power grid in SPECIALNETS")
    parser.add_argument("--out", help="TOML file to write; standard output without it")
    args = parser.parse_args()

    net_stripes, die = stripes(args.def_file)
    feeds = feed_points(net_stripes, die)

    command = " ".join(shlex.quote(word) for word in ["python3", os.path.relpath(sys.argv[0])] + sys.argv[1:])
    text = toml_text(feeds, command)
    if args.out:
        with open(args.out, "w") as channel:
            channel.write(text)
    else:
        sys.stdout.write(text)

    for net in NETS:
        print(f"power_sources: {net} {len(feeds[net])} feed points, {len(net_stripes[net])} stripes, "
              f"{len(strap_centres(net, die))} straps", file=sys.stderr)


if __name__ == "__main__":
    main()
