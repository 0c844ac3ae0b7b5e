#!/usr/bin/env python3
# ======================================================================
# cell_breakdown.py : instances and cell area by class and origin
# ======================================================================
"""Instances and cell area of a layout by class and by the flow stage that
added them. An instance comes from the first stage DEF that holds its name,
and a cell is resized at each stage that gives it another master. Fill and
taps are left out of the count, macros out of the area."""

import argparse
import collections
import csv
import os
import re
import sys

# Stages of the flow in order: the DEF each writes, and a label.
STAGES = [
    ("1_floorplan", "synthesis"),
    ("2_scan_swap", "scan swap"),
    ("3_grid", "grid"),
    ("4_global_place", "global placement"),
    ("5_scan_stitch", "scan stitch"),
    ("6_detail_place", "placement repair"),
    ("7_clock", "clock trees"),
    ("8_repair", "repair over trees"),
    ("9_global_route", "global route"),
    ("10_detail_route", "detail route"),
    ("11_eco", "routed ECO"),
    ("final", "final"),
]

FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
TAP = re.compile(r"tap", re.I)
DIODE = re.compile(r"^sg13g2_antenna")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
DELAY = re.compile(r"^sg13g2_dlygate")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FLOP = re.compile(r"^sg13g2_(df|dl)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_")

# Names that the stages give to the cells they add (the number is cut
# off), and what each serves. A name of synthesis's kind (_123_) or an
# instance of the RTL keeps the stage's label alone.
PURPOSES = [
    (re.compile(r"^rebuffer\d*$"), "timing buffering"),
    (re.compile(r"^split\d*$"), "timing buffering"),
    (re.compile(r"^remap\d+$"), "logic rebuilt for timing"),
    (re.compile(r"^(input|output)\d+$"), "port buffer"),
    (re.compile(r"^fanout\d+$"), "fanout repair"),
    (re.compile(r"^fanout_tree_\d+$"), "fanout tree by place"),
    (re.compile(r"^load_slew\d+$"), "slew repair"),
    (re.compile(r"^(wire|max_length|max_cap)\d+$"), "wire repair"),
    (re.compile(r"^hold\d+$"), "hold repair"),
    (re.compile(r"^eco\d+_\w+$"), "functional ECO"),
    (re.compile(r"^eco_hold_\d+$"), "hold repair (ECO pins)"),
    (re.compile(r"^scan_hold_\w+_\d+$"), "hold repair (scan data)"),
    (re.compile(r"^clk_\w+?_(root|trunk_\d+)$"), "clock trunk"),
    (re.compile(r"^clk_\w+?_(gate_)?tap_\d+$"), "clock tap"),
    (re.compile(r"_delay_\d+$"), "clock balance"),
    (re.compile(r"_split_\d+$"), "clock leaf split"),
    (re.compile(r"_advance\d*$"), "macro clock advance"),
    (re.compile(r"_trim\d*$"), "macro advance trim"),
    (re.compile(r"^(clkbuf|clkload|clknet|cts)"), "clock leaf"),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name is not None:
                    sizes[name] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_components(path):
    """Instance name to master, from the COMPONENTS section of a DEF."""
    components = {}
    expected = None
    with open(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS"):
                    expected = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[match.group(1)] = match.group(2)
    if expected is None:
        raise SystemExit(f"cell_breakdown: {path} has no COMPONENTS section")
    if len(components) != expected:
        raise SystemExit(f"cell_breakdown: {path} lists {expected} components, {len(components)} read")
    return components


def kind_of(master):
    for pattern, kind in ((FILL, "fill"), (DIODE, "antenna diode"), (MACRO, "macro"), (TIE, "tie"),
                          (DELAY, "delay cell"), (BUFFER, "buffer"), (INVERTER, "inverter"),
                          (CLOCK_GATE, "clock gate"), (SCAN_FLOP, "scan flip-flop"), (FLOP, "flip-flop")):
        if pattern.search(master):
            return kind
    if TAP.search(master):
        return "tap"
    return "logic"


def purpose_of(name, kind):
    """What a cell added by a stage serves, from the name the stage gave it.
    Tie cells carry names made from their loads' names, so none is read."""
    if kind in ("tie", "antenna diode"):
        return ""
    plain = name.replace("\\", "")
    for pattern, purpose in PURPOSES:
        if pattern.search(plain):
            return purpose
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="placed or routed DEF")
    parser.add_argument("--stages", help="folder of the stage DEFs (default: the layout's folder)")
    parser.add_argument("--lef", action="append", help="LEF with the masters' sizes (default: the kit's)")
    parser.add_argument("--label", help="origin of the cells that no stage DEF holds, for a layout that grew "
                                        "from the stage DEFs' final one (default: the stage of the layout's name)")
    parser.add_argument("--csv", help="write the rows here too")
    parser.add_argument("--max-instances", type=int, help="target: most instances")
    parser.add_argument("--max-area", type=float, help="target: most cell area in um2")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
                os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]
    sizes = read_lef_sizes(lefs)

    layout = read_components(args.layout)
    missing = sorted({m for m in layout.values() if m not in sizes})
    if missing:
        raise SystemExit(f"cell_breakdown: no size for {', '.join(missing[:5])}")

    # Stage DEFs up to the layout's own
    folder = args.stages or os.path.dirname(os.path.abspath(args.layout))
    layout_stage = os.path.splitext(os.path.basename(args.layout))[0]
    stage_masters = []
    for stem, label in STAGES:
        path = os.path.join(folder, stem + ".def")
        if stem == layout_stage and not args.label:
            stage_masters.append((label, layout))
            break
        if os.path.exists(path):
            stage_masters.append((label, read_components(path)))
    if not stage_masters or stage_masters[0][0] != "synthesis":
        raise SystemExit(f"cell_breakdown: {folder} has no 1_floorplan.def, so origins are unknown")
    if args.label and stage_masters[-1][0] != "final":
        raise SystemExit(f"cell_breakdown: {folder} has no final.def for the layout to grow from")
    if stage_masters[-1][1] is not layout:
        stage_masters.append((args.label or "layout", layout))

    origin = {}
    resized = collections.Counter()
    resized_area = collections.Counter()
    previous = {}
    for label, masters in stage_masters:
        for name, master in masters.items():
            if name not in origin:
                origin[name] = label
            elif name in previous and previous[name] != master and name in layout:
                resized[label] += 1
                resized_area[label] += sizes[master] - sizes[previous[name]]
        previous = masters

    rows = []
    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_origin = collections.defaultdict(lambda: [0, 0.0])
    by_master = collections.defaultdict(lambda: [0, 0.0])
    total = [0, 0.0]
    for name, master in layout.items():
        kind = kind_of(master)
        area = sizes[master]
        if kind in ("fill", "tap"):
            by_class[(kind, "excluded")][0] += 1
            by_class[(kind, "excluded")][1] += area
            continue
        total[0] += 1
        counted_area = 0.0 if kind == "macro" else area
        total[1] += counted_area
        by_class[(kind, "")][0] += 1
        by_class[(kind, "")][1] += counted_area
        purpose = purpose_of(name, kind) if origin[name] != "synthesis" else ""
        key = (kind, origin[name], purpose)
        by_origin[key][0] += 1
        by_origin[key][1] += counted_area
        by_master[(kind, origin[name], purpose, master)][0] += 1
        by_master[(kind, origin[name], purpose, master)][1] += counted_area

    order = {label: i for i, (_, label) in enumerate(STAGES)}
    order["layout"] = len(order)

    print(f"cell_breakdown: {args.layout}, origins from {len(stage_masters)} stage DEFs in {folder}")
    print()
    print(f"{'class':<16} {'instances':>10} {'area um2':>12}")
    for (kind, note), (count, area) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        label = kind + (" (excluded)" if note else "")
        print(f"{label:<16} {count:>10} {area:>12.1f}")
        rows.append(["class", kind, note, "", "", count, round(area, 1)])
    print(f"{'total':<16} {total[0]:>10} {total[1]:>12.1f}   (fill and taps excluded; macros counted, without area)")
    rows.append(["total", "", "", "", "", total[0], round(total[1], 1)])
    print()
    print(f"{'class':<16} {'origin':<18} {'purpose':<24} {'instances':>10} {'area um2':>12}  masters")
    for key in sorted(by_origin, key=lambda k: (k[0], order.get(k[1], 99), k[2])):
        kind, stage, purpose = key
        count, area = by_origin[key]
        masters = sorted(((m, c[0]) for (k, s, p, m), c in by_master.items() if (k, s, p) == key),
                         key=lambda item: -item[1])
        mix = ", ".join(f"{m.replace('sg13g2_', '')} {c}" for m, c in masters[:6])
        if len(masters) > 6:
            mix += f", {len(masters) - 6} more"
        print(f"{kind:<16} {stage:<18} {purpose or '-':<24} {count:>10} {area:>12.1f}  {mix}")
        rows.append(["origin", kind, stage, purpose, mix, count, round(area, 1)])
    print()
    print(f"{'resized at':<18} {'cells':>8} {'area um2':>12}")
    for label, _ in stage_masters[1:]:
        if resized[label]:
            print(f"{label:<18} {resized[label]:>8} {resized_area[label]:>+12.1f}")
            rows.append(["resized", "", label, "", "", resized[label], round(resized_area[label], 1)])
    print()
    print(f"cell_breakdown: {total[0]} instances, {total[1]:.1f} um2 of cells")
    misses = []
    if args.max_instances is not None:
        print(f"cell_breakdown: instances {total[0]}, target at most {args.max_instances}")
        if total[0] > args.max_instances:
            misses.append("instances")
    if args.max_area is not None:
        print(f"cell_breakdown: cell area {total[1]:.1f} um2, target at most {args.max_area:.1f}")
        if total[1] > args.max_area:
            misses.append("area")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "class", "origin", "purpose", "masters", "instances", "area_um2"])
            writer.writerows(rows)
    if misses:
        print(f"cell_breakdown: misses {' '.join(misses)}")
    elif args.max_instances is not None or args.max_area is not None:
        print("cell_breakdown: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
