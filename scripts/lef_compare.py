#!/usr/bin/env python3
# ======================================================================
# lef_compare.py : block abstract size and pins against a release
# ======================================================================
"""Size and pin shapes of a LEF abstract, written as a pin table or
compared with the table of an earlier release. Antenna values follow the
routing inside the block and are left out."""

import argparse
import collections
import decimal
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PIN_IGNORED = re.compile(r"^(ANTENNA\w+|SHAPE)\b")


class LefError(Exception):
    pass


def number(text, where):
    try:
        return decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise LefError(f"{where}: not a number: {text}") from None


def natural_key(text):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", text)]


def shape_key(shape):
    return (shape[0], tuple(number(value, "rect") for value in shape[1]))


# ----------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------

def read_lef(path):
    """Returns the macro name, its size and, per pin, direction, use and shapes."""
    macro, size, pins = None, None, {}
    section, pin, layer = None, None, None

    with open(path) as lef:
        for count, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            where = f"{path}:{count}"

            if section is None:
                if words[0] == "MACRO":
                    if macro is not None:
                        raise LefError(f"{where}: second MACRO {words[1]}, expected one block")
                    macro, section = words[1], "macro"
            elif section == "macro":
                if words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise LefError(f"{where}: cannot parse SIZE: {line}")
                    number(words[1], where), number(words[3], where)
                    size = (words[1], words[3])
                elif words[0] == "PIN":
                    if len(words) != 2 or words[1] in pins:
                        raise LefError(f"{where}: bad or repeated PIN: {line}")
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                    pins[words[1]] = pin
                    section = "pin"
                elif words[0] == "OBS":
                    section = "obs"
                elif words == ["END", macro]:
                    section = "done"
            elif section == "obs":
                if words == ["END"]:
                    section = "macro"
            elif section == "pin":
                if words[0] in ("DIRECTION", "USE") and len(words) == 2:
                    pin[words[0].lower()] = words[1]
                elif PIN_IGNORED.match(line):
                    pass
                elif words == ["PORT"]:
                    section, layer = "port", None
                elif words == ["END", pin["name"]]:
                    if pin["direction"] is None or pin["use"] is None or not pin["shapes"]:
                        raise LefError(f"{where}: pin {pin['name']} lacks a direction, use or shape")
                    section = "macro"
                else:
                    raise LefError(f"{where}: cannot parse in PIN {pin['name']}: {line}")
            elif section == "port":
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                    for value in words[1:]:
                        number(value, where)
                    pin["shapes"].append((layer, tuple(words[1:])))
                elif words == ["END"]:
                    section = "pin"
                else:
                    raise LefError(f"{where}: cannot parse in PORT of {pin['name']}: {line}")

    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if section != "done":
        raise LefError(f"{path}: MACRO {macro} is not closed")
    if size is None:
        raise LefError(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {macro} has no pins")
    return macro, size, pins


# ----------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------

def table_rows(pins):
    rows = []
    for name in sorted(pins, key=natural_key):
        pin = pins[name]
        for layer, rect in sorted(pin["shapes"], key=shape_key):
            rows.append([name, pin["direction"], pin["use"], layer, *rect])
    return rows


def write_table(path, header, macro, size, pins):
    rows = table_rows(pins)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(path, "w") as table:
        table.write(f"# {header}\n")
        table.write(f"MACRO {macro} SIZE {size[0]} BY {size[1]}\n")
        for row in rows:
            table.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    return len(rows)


def read_table(path):
    macro, size, pins = None, None, {}
    with open(path) as table:
        for count, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{count}"
            if macro is None:
                if len(words) != 6 or words[0] != "MACRO" or words[2] != "SIZE" or words[4] != "BY":
                    raise LefError(f"{where}: expected the MACRO line: {line.strip()}")
                macro, size = words[1], (words[3], words[5])
                continue
            if len(words) != 8:
                raise LefError(f"{where}: cannot parse pin row: {line.strip()}")
            name, direction, use, layer, *rect = words
            for value in rect:
                number(value, where)
            pin = pins.setdefault(name, {"name": name, "direction": direction, "use": use, "shapes": []})
            if (pin["direction"], pin["use"]) != (direction, use):
                raise LefError(f"{where}: pin {name} has two directions or uses")
            pin["shapes"].append((layer, tuple(rect)))
    if macro is None or not pins:
        raise LefError(f"{path}: no MACRO line or no pin rows")
    return macro, size, pins


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def shape_text(shape):
    return f"{shape[0]} {' '.join(shape[1])}"


def compare(reference, current):
    differences = []
    ref_macro, ref_size, ref_pins = reference
    macro, size, pins = current

    if macro != ref_macro:
        differences.append(f"macro name {macro}, reference {ref_macro}")
    if tuple(map(decimal.Decimal, size)) != tuple(map(decimal.Decimal, ref_size)):
        differences.append(f"size {size[0]} BY {size[1]}, reference {ref_size[0]} BY {ref_size[1]}")

    for name in sorted(set(ref_pins) - set(pins), key=natural_key):
        differences.append(f"pin {name}: missing")
    for name in sorted(set(pins) - set(ref_pins), key=natural_key):
        differences.append(f"pin {name}: extra, not in the reference")

    shapes = 0
    for name in sorted(set(ref_pins) & set(pins), key=natural_key):
        ref_pin, pin = ref_pins[name], pins[name]
        for field in ("direction", "use"):
            if pin[field] != ref_pin[field]:
                differences.append(f"pin {name}: {field} {pin[field]}, reference {ref_pin[field]}")

        # Shapes are compared by value, so 0.72 and 0.720 are the same edge
        ref_shapes = collections.Counter(shape_key(shape) for shape in ref_pin["shapes"])
        now_shapes = collections.Counter(shape_key(shape) for shape in pin["shapes"])
        shapes += sum(ref_shapes.values())
        text = {shape_key(shape): shape_text(shape) for shape in ref_pin["shapes"] + pin["shapes"]}
        lost = sorted((ref_shapes - now_shapes).elements())
        added = sorted((now_shapes - ref_shapes).elements())
        if len(lost) == len(added):
            for old, new in zip(lost, added):
                differences.append(f"pin {name}: shape {text[new]}, reference {text[old]}")
        else:
            differences.extend(f"pin {name}: shape {text[old]} missing" for old in lost)
            differences.extend(f"pin {name}: shape {text[new]} extra" for new in added)
    return differences, shapes


# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

def shown(path):
    """Path as recorded in the table: from the repository root, else the file name."""
    full = os.path.abspath(path)
    if full.startswith(ROOT + os.sep):
        return os.path.relpath(full, ROOT)
    return os.path.basename(full)


def extract(args):
    macro, size, pins = read_lef(args.extract)
    command = f"scripts/lef_compare.py --extract {shown(args.extract)} --out {shown(args.out)}"
    header = f"generator: {command} ; source: {args.source}"
    rows = write_table(args.out, header, macro, size, pins)
    print(f"lef_compare: {macro} {size[0]} BY {size[1]}, {len(pins)} pins, {rows} shapes written to {args.out}")


def check(args):
    reference = read_table(args.reference)
    current = read_lef(args.check)
    differences, shapes = compare(reference, current)
    print(f"lef_compare: {args.check} against {args.reference}")
    print(f"pins compared    {len(set(reference[2]) & set(current[2]))} of {len(reference[2])} in the reference")
    print(f"shapes compared  {shapes}")
    for difference in differences:
        print(f"  {difference}")
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"lef_compare: FAIL {len(differences)} difference{plural}")
        return 1
    print("lef_compare: pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--extract", metavar="LEF")
    mode.add_argument("--check", metavar="LEF")
    parser.add_argument("--out", metavar="TABLE")
    parser.add_argument("--source", metavar="TEXT")
    parser.add_argument("--reference", metavar="TABLE")
    args = parser.parse_args()
    if args.extract and not (args.out and args.source):
        parser.error("--extract needs --out and --source")
    if args.check and not args.reference:
        parser.error("--check needs --reference")

    try:
        if args.extract:
            extract(args)
            return 0
        return check(args)
    except (LefError, OSError) as error:
        print(f"lef_compare: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
