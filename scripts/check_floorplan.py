#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ======================================================================

import argparse
import collections
import fnmatch
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ALLOWED_ORIENTS = {"N", "FS"}
EPS = 1e-6


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

def tcl_words(text):
    """Splits a Tcl list into words, with braces and backslashes."""
    words, i = [], 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth, j = 1, i + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 2 if text[j] == "\\" else 1
            words.append(text[i:j].replace("\\", ""))
            i = j
    return words


def read_settings(block, arrays):
    setup = os.path.join(ROOT, "flow", block, "setup.tcl")
    dumper = os.path.join(ROOT, "flow", "lib", "settings.tcl")
    settings = {}
    for array in arrays:
        text = subprocess.run(["tclsh", dumper, setup, array], check=True,
                              capture_output=True, text=True).stdout
        values = {}
        for line in text.splitlines():
            words = tcl_words(line)
            key = re.match(r"\w+\((\w+)\)", words[1]).group(1)
            values[key] = words[2]
        settings[array] = values
    return settings


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Library:
    def __init__(self):
        self.size = {}
        self.outputs = collections.defaultdict(set)
        self.layers = []
        self.grid = None
        self.sites = {}

    def read(self, path):
        text = open(path).read()
        grid = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
        if grid:
            self.grid = float(grid.group(1))
        for name, width, height in re.findall(r"\nSITE\s+(\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            self.sites[name] = (float(width), float(height))
        for name, body in re.findall(r"\nLAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1", text, re.S):
            if re.search(r"TYPE\s+ROUTING", body):
                self.layers.append(name)
        for name, body in re.findall(r"\nMACRO\s+(\S+)\s*\n(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            self.size[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"\n\s*PIN\s+(\S+)\s*\n(.*?)\n\s*END\s+\1", body, re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    self.outputs[name].add(pin)


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.placement_blockages = []
        self.regions = {}
        self.groups = {}
        self.nets = {}
        self.read(path)

    def statements(self, text, section):
        match = re.search(r"\n%s\s+\d+\s*;(.*?)\nEND %s" % (section, section), text, re.S)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]

    def read(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(self.um(int(v)) for v in die.groups())
        for row in re.finditer(r"\nROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"\s+STEP\s+(\d+)\s+(\d+)", text):
            x, y, count, _, step, _ = (int(v) for v in row.groups())
            self.rows.append((self.um(x), self.um(y), self.um(x + count * step)))
        for statement in self.statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            component = {"master": words[2], "status": None}
            if place:
                component.update(status=place.group(1), x=self.um(int(place.group(2))),
                                 y=self.um(int(place.group(3))), orient=place.group(4))
            self.components[words[1]] = component
        for statement in self.statements(text, "PINS"):
            words = statement.split()
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            pin = {"layer": layer.group(1) if layer else None, "use": use.group(1) if use else "SIGNAL"}
            if place:
                pin.update(x=self.um(int(place.group(2))), y=self.um(int(place.group(3))))
            self.pins.setdefault(words[1], []).append(pin)
        for statement in self.statements(text, "BLOCKAGES"):
            if statement.split()[1] == "PLACEMENT" and "+ SOFT" not in statement and "+ PARTIAL" not in statement:
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    self.placement_blockages.append(tuple(self.um(int(v)) for v in box))
        for statement in self.statements(text, "REGIONS"):
            words = statement.split()
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            kind = re.search(r"\+\s+TYPE\s+(\S+)", statement)
            self.regions[words[1]] = {"boxes": [tuple(self.um(int(v)) for v in b) for b in boxes],
                                      "type": kind.group(1) if kind else None}
        for statement in self.statements(text, "GROUPS"):
            head, _, tail = statement.partition("+")
            words = head.split()
            region = re.search(r"REGION\s+(\S+)", tail)
            self.groups[words[1]] = {"members": words[2:], "region": region.group(1) if region else None}
        for statement in self.statements(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])

    def um(self, value):
        return value / self.units


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what):
        print(("PASS  " if passed else "FAIL  ") + what)
        if not passed:
            self.failures += 1


def on_grid(value, step, origin=0.0):
    ratio = (value - origin) / step
    return abs(ratio - round(ratio)) < 1e-4


def core_box(design, floorplan):
    x0, y0, x1, y1 = design.die
    return (x0 + float(floorplan["margin_x"]), y0 + float(floorplan["margin_y"]),
            x1 - float(floorplan["margin_x"]), y1 - float(floorplan["margin_y"]))


def check_outline(report, design, library, floorplan):
    cx0, cy0, cx1, cy1 = core_box(design, floorplan)
    width, height = cx1 - cx0, cy1 - cy0
    area = sum(library.size[c["master"]][0] * library.size[c["master"]][1]
               for c in design.components.values())
    utilization = area / (width * height)
    target = float(floorplan["utilization"])
    frozen = [float(v) for v in floorplan.get("core_size", "").split()]
    if frozen:
        # The outline is frozen, so it sets the utilization: the cells may
        # take less than the outline was sized for, never more.
        report.check(abs(width - frozen[0]) < 0.01 and abs(height - frozen[1]) < 0.01,
                     "core %.2f x %.2f um (frozen outline %.2f x %.2f um)" % (width, height, *frozen))
        report.check(utilization <= target + 0.015,
                     "starting utilization %.1f %% (outline sized for %.0f %%, cells and macros over the core)"
                     % (100 * utilization, 100 * target))
    else:
        report.check(abs(utilization - target) <= 0.015,
                     "starting utilization %.1f %% (target %.0f %%, cells and macros over a core of %.1f x %.1f um)"
                     % (100 * utilization, 100 * target, width, height))
    aspect = width / height
    report.check(abs(aspect / float(floorplan["aspect_ratio"]) - 1) <= 0.01,
                 "core aspect ratio %.3f (target %s)" % (aspect, floorplan["aspect_ratio"]))


def macro_boxes(design, library):
    boxes = {}
    for name, component in design.components.items():
        width, height = library.size[component["master"]]
        if component["master"].startswith("RM_"):
            if component.get("orient") in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (component.get("x", 0), component.get("y", 0),
                           component.get("x", 0) + width, component.get("y", 0) + height)
    return boxes


def check_macros(report, design, library, floorplan, site):
    cx0, cy0, cx1, cy1 = core_box(design, floorplan)
    step, row_height = library.sites[site]
    boxes = macro_boxes(design, library)
    line = [n for n, c in design.components.items() if c["master"] == floorplan["line_store"]]
    two_port = [n for n, c in design.components.items() if c["master"] == floorplan["two_port"]]
    report.check(len(line) == 12 and len(two_port) == 3,
                 "%d line-store and %d two-port macros (12 and 3)" % (len(line), len(two_port)))

    fixed = all(design.components[n].get("status") == "FIXED" for n in boxes)
    report.check(fixed, "every macro is fixed")
    turned = [plain(n) for n in boxes if design.components[n].get("orient") not in ALLOWED_ORIENTS]
    report.check(not turned, "no macro rotated or mirrored in x" + (": " + ", ".join(turned) if turned else ""))

    north = [n for n in line if design.components[n].get("orient") == "N"
             and cy1 - row_height - EPS <= boxes[n][3] <= cy1 + EPS]
    south = [n for n in line if design.components[n].get("orient") == "FS" and abs(boxes[n][1] - cy0) < EPS]
    report.check(len(north) == 6, "%d line-store macros in the north row, R0, pins facing south (6)" % len(north))
    report.check(len(south) == 6, "%d line-store macros in the south row, MX, pins facing north (6)" % len(south))
    column = [n for n in two_port if design.components[n].get("orient") == "FS" and abs(boxes[n][0] - cx0) < EPS]
    report.check(len(column) == 3, "%d two-port macros in the west column, MX, pins facing north (3)" % len(column))

    off_grid = [plain(n) for n, b in boxes.items()
                if not (on_grid(b[0], library.grid) and on_grid(b[1], library.grid)
                        and on_grid(b[0], step, cx0) and on_grid(b[1], row_height, cy0))]
    report.check(not off_grid, "macros on the manufacturing grid, the site grid and the row grid"
                 + (": " + ", ".join(off_grid) if off_grid else ""))
    inside = all(cx0 - EPS <= b[0] and b[2] <= cx1 + EPS and cy0 - EPS <= b[1] and b[3] <= cy1 + EPS
                 for b in boxes.values())
    report.check(inside, "macros inside the core")
    overlaps = [(plain(a), plain(b)) for a in boxes for b in boxes if a < b
                and boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check(not overlaps, "no macros overlap")
    return boxes, north, south, column


def check_keepouts(report, design, floorplan, scan, boxes, rows_of, column, serving=(), later=None,
                   extra_registers=()):
    halo_x, halo_y = float(floorplan["halo_x"]), float(floorplan["halo_y"])
    too_close = set()
    for row_x0, row_y, row_x1 in design.rows:
        row_top = row_y + 0.1
        for name, (x0, y0, x1, y1) in boxes.items():
            if row_x0 < x1 + halo_x - EPS and x0 - halo_x + EPS < row_x1 \
                    and row_y < y1 + halo_y - EPS and y0 - halo_y + EPS < row_top:
                too_close.add(plain(name))
    report.check(not too_close, "no placement row inside a macro's halo"
                 + (": " + ", ".join(sorted(too_close)) if too_close else ""))

    gap_limit = float(floorplan["gap_blockage_max"])
    narrow, covered = 0, 0
    for names in rows_of:
        ordered = sorted(names, key=lambda n: boxes[n][0])
        for west, east in zip(ordered, ordered[1:]):
            gap = (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])
            if gap[2] - gap[0] > gap_limit:
                continue
            narrow += 1
            if any(b[0] <= gap[0] + EPS and b[2] >= gap[2] - EPS and b[1] <= gap[1] + EPS and b[3] >= gap[3] - EPS
                   for b in design.placement_blockages):
                covered += 1
    report.check(narrow > 0 and covered == narrow,
                 "%d of %d narrow gaps between line-store macros under hard placement blockages" % (covered, narrow))

    registers = register_masters(scan, extra_registers)
    for name in column:
        wrapper = plain(name).split(".")[0]
        x0, y0, x1, y1 = boxes[name]
        regions = [r for r, value in design.regions.items() if any(
            abs(b[0] - x0) < 1 and b[1] >= y1 and b[1] <= y1 + 2 * halo_y + EPS and b[3] <= y1 + float(floorplan["channel"]) + EPS
            for b in value["boxes"])]
        report.check(len(regions) == 1 and design.regions[regions[0]]["type"] == "FENCE",
                     "%s has an exclusive pin channel on its north side" % wrapper)
        if len(regions) != 1:
            continue
        region = regions[0]
        members = set()
        for group in design.groups.values():
            if group["region"] == region:
                members.update(plain(m) for m in group["members"])
        expected = {plain(n) for n, c in design.components.items()
                    if plain(n).startswith(wrapper + ".") and c["master"] in registers}
        # Tie cells and buffers that drive only the wrapper join its channel
        # by the flow's rule; nothing else may stand there.
        by_name = {plain(n): c for n, c in design.components.items()}
        foreign = sorted(m for m in members - expected
                         if not any(fnmatch.fnmatch(by_name.get(m, {}).get("master", ""), p) for p in serving))
        # On a routed layout, the repair cells that the stages after
        # placement put on the wrapper's own nets join its channel too.
        repaired = []
        if later is not None:
            repaired = [m for m in foreign if m not in later["placed"]
                        and any(fnmatch.fnmatch(by_name[m]["master"], p) for p in later["repair_cells"])]
            foreign = [m for m in foreign if m not in repaired]
        report.check(expected <= members and not foreign and members,
                     "%s channel holds its %d wrapper registers and %d tie cells and buffers%s, nothing else%s"
                     % (wrapper, len(expected), len(members - expected - set(repaired)),
                        (" and %d repair cells added after placement" % len(repaired)) if later is not None else "",
                        (": " + ", ".join(foreign[:5])) if foreign else ""))
        placed = [m for m in design.groups.values() if m["region"] == region]
        outside = [plain(m) for group in placed for m in group["members"]
                   if design.components.get(m, {}).get("status") == "PLACED"
                   and not any(b[0] - EPS <= design.components[m]["x"] <= b[2] + EPS
                               and b[1] - EPS <= design.components[m]["y"] <= b[3] + EPS
                               for b in design.regions[region]["boxes"])]
        report.check(not outside, "%s channel registers placed inside it" % wrapper
                     + (": " + ", ".join(outside[:5]) if outside else ""))


def port_names(design, patterns):
    names = set()
    for pattern in tcl_words(patterns):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        names.update(n for n in design.pins if regex.match(plain(n)))
    return names


def check_pins(report, design, library, pins, flow, boxes, south):
    x0, y0, x1, y1 = design.die
    layers = library.layers
    low, high = flow["signal_layers"].split("-")
    top = layers.index("Metal5")
    report.check(layers.index(low) >= layers.index("Metal1") and layers.index(high) <= top,
                 "signal routing layers %s within Metal1 to Metal5" % flow["signal_layers"])
    signal_pins = {n: p for n, p in design.pins.items() if p[0]["use"] not in ("POWER", "GROUND")}
    high_pins = [plain(n) for n, p in signal_pins.items() if any(layers.index(s["layer"]) > top for s in p)]
    report.check(not high_pins, "no signal pin above Metal5" + (": " + ", ".join(high_pins[:5]) if high_pins else ""))

    south_boxes = sorted((boxes[n] for n in south), key=lambda b: b[0])
    window = max(((a[2], b[0]) for a, b in zip(south_boxes, south_boxes[1:])), key=lambda w: w[1] - w[0])

    sides = {
        "west": lambda p: abs(p["x"] - x0) < 1.0,
        "east": lambda p: abs(p["x"] - x1) < 1.0,
        "south": lambda p: abs(p["y"] - y0) < 1.0 and window[0] <= p["x"] <= window[1],
    }
    groups = [("west", pins["west"]), ("east", pins["east"]), ("south", pins["south"]), ("south", pins["clocks"])]
    listed = set()
    for side, patterns in groups:
        names = port_names(design, patterns)
        listed |= names
        wrong = [plain(n) for n in names if not all("x" in p and sides[side](p) for p in design.pins[n])]
        report.check(names and not wrong, "%d ports of %s on the %s edge%s" % (
            len(names), patterns, side, " (south window %.1f to %.1f um)" % window if side == "south" else "")
            + (": " + ", ".join(sorted(wrong)[:8]) if wrong else ""))
    unlisted = [plain(n) for n in signal_pins if n not in listed]
    report.check(not unlisted, "every signal port belongs to a pin group" + (": " + ", ".join(unlisted) if unlisted else ""))
    clocks = port_names(design, pins["clocks"])
    wrong = [plain(n) for n in clocks if any(p["layer"] != pins["clock_layer"] for p in design.pins[n])]
    report.check(clocks and not wrong, "clock pins on %s" % pins["clock_layer"] + (": " + ", ".join(wrong) if wrong else ""))


def register_masters(scan, extra=()):
    return set(tcl_words(scan["swap"])) | set(extra)


def check_chains(report, design, library, scan, extra_registers=()):
    registers = register_masters(scan, extra_registers)
    flops = {n for n, c in design.components.items() if c["master"] in registers}
    pin_net = {}
    loads = collections.defaultdict(list)
    driver = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            if component == "PIN":
                driver.setdefault(net, ("PIN", pin))
                loads[net].append(("PIN", pin))
            elif pin in library.outputs[design.components[component]["master"]]:
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    scan_flops = {f for f in flops if (f, "SCD") in pin_net}
    if not scan_flops:
        report.check(False, "scan chains stitched (no scan data pin is connected)")
        return

    def passes(master):
        return any(re.fullmatch(p.replace("*", ".*"), master) for p in tcl_words(scan["clock_cells"]))

    def clock_port(net):
        for _ in range(32):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = design.components[source[0]]["master"]
            if not passes(master):
                return None
            net = pin_net.get((source[0], "CLK")) or pin_net.get((source[0], "A"))
        return None

    def successors(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads[current]:
                if component == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SCD" and component in scan_flops:
                    found.append((component, pin))
                elif re.match(r"sg13g2_(buf|inv|dlygate)", design.components[component]["master"]):
                    for output in library.outputs[design.components[component]["master"]]:
                        if (component, output) in pin_net:
                            queue.append(pin_net[(component, output)])
        return found

    synchronizers = {f for f in scan_flops if any(
        re.fullmatch(p.replace("*", ".*"), plain(f)) for p in tcl_words(scan["synchronizers"]))}
    has_leader, has_follower = set(), set()
    for flop in synchronizers:
        source = driver.get(pin_net.get((flop, "D")))
        if source and source[0] in synchronizers:
            has_leader.add(flop)
            has_follower.add(source[0])
    first_stages = has_follower - has_leader

    chains = int(scan["chains"])
    wanted = []
    clock_counts = tcl_words(scan["chain_clocks"])
    for clock, count in zip(clock_counts[0::2], clock_counts[1::2]):
        wanted += [clock] * int(count)
    visited = collections.Counter()
    good = 0
    for index in range(chains):
        start, end = "%s[%d]" % (scan["in"], index), "%s[%d]" % (scan["out"], index)
        net = next((n for n, c in design.nets.items() if ("PIN", start) in c), None)
        members, problem = [], None
        while net is not None and problem is None:
            following = [s for s in successors(net) if s != ("PIN", start)]
            ports = [s for s in following if s[0] == "PIN"]
            flops_next = [s for s in following if s[0] != "PIN"]
            if flops_next and len(flops_next) == 1:
                flop = flops_next[0][0]
                if flop in members:
                    problem = "loops at %s" % plain(flop)
                    break
                members.append(flop)
                net = pin_net.get((flop, "Q"))
            elif ports and not flops_next:
                # The last register may also drive a functional output.
                if end not in [port[1] for port in ports]:
                    problem = "ends at %s" % ", ".join(port[1] for port in ports)
                break
            else:
                problem = "branches or breaks after %d registers" % len(members)
        if net is None and problem is None:
            problem = "has no net at %s" % start
        domains = {clock_port(pin_net.get((m, "CLK"))) for m in members}
        if problem is None and len(domains) != 1:
            problem = "mixes clock domains %s" % sorted(str(d) for d in domains)
        if problem is None and index < len(wanted) and domains != {wanted[index]}:
            problem = "is not on %s as the settings give" % wanted[index]
        if problem is None and members and members[-1] in first_stages:
            problem = "ends on a synchronizer's first stage %s" % plain(members[-1])
        if problem is None and not members:
            problem = "is empty"
        visited.update(members)
        report.check(problem is None, "chain %2d: %s to %s, %d registers on %s%s" % (
            index, start, end, len(members), "/".join(sorted(str(d) for d in domains)),
            "" if problem is None else ", " + problem))
        good += problem is None
    report.check(good == chains and len(wanted) == chains, "%d of %d chains stitched" % (good, chains))
    twice = [plain(f) for f, count in visited.items() if count > 1]
    missing = [plain(f) for f in scan_flops if f not in visited]
    report.check(not twice and not missing, "every scan register in exactly one chain (%d registers, %d missing, %d repeated)"
                 % (len(scan_flops), len(missing), len(twice)))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Holds the flow's DEF files and settings to the floorplan and scan targets; "
                    "exits 1 when a target is missed or a file can't be read.")
    parser.add_argument("--block", default="baldachin")
    parser.add_argument("--results", help="flow output folder (default build/BLOCK/flow)")
    parser.add_argument("--registers", nargs="*", default=[],
                        help="register masters that a later stage puts in beside those of the scan swap "
                             "(an ECO's capture registers)")
    parser.add_argument("--start", help="DEF that placement starts from (default: after the scan swap)")
    parser.add_argument("--placed", help="DEF of the placed design")
    parser.add_argument("--routed", help="routed DEF, checked in place of the placed design; the placed DEF then "
                                         "tells which cells the stages after placement added")
    args = parser.parse_args()

    results = args.results or os.path.join(ROOT, "build", args.block, "flow")
    start_def = args.start or os.path.join(results, "2_scan_swap.def")
    placed_def = args.placed or os.path.join(results, "6_detail_place.def")

    report = Report()
    try:
        settings = read_settings(args.block, ["flow", "floorplan", "pins", "scan"])
        library = Library()
        for lef in [settings["flow"]["tech_lef"], settings["flow"]["cell_lef"]] + tcl_words(settings["flow"]["macro_lefs"]):
            library.read(lef)

        print("start: " + start_def)
        start = Design(start_def)
        check_outline(report, start, library, settings["floorplan"])

        print("placed: " + placed_def)
        placed = Design(placed_def)
        later = None
        if args.routed:
            later = {"placed": {plain(n) for n in placed.components},
                     "repair_cells": ["sg13g2_antennanp", "sg13g2_dlygate*", "sg13g2_buf_*"]}
            print("routed: " + args.routed)
            placed = Design(args.routed)
        boxes, north, south, column = check_macros(report, placed, library, settings["floorplan"],
                                                   settings["flow"]["site"])
        check_keepouts(report, placed, settings["floorplan"], settings["scan"], boxes, [north, south], column,
                       tcl_words(settings["flow"].get("wrapper_cells", "")), later, args.registers)
        check_pins(report, placed, library, settings["pins"], settings["flow"], boxes, south)
        check_chains(report, placed, library, settings["scan"], args.registers)
    except Exception as error:
        print("FAIL  could not run the check: %s: %s" % (type(error).__name__, error))
        return 1

    print("%s: %d failed" % ("FAIL" if report.failures else "PASS", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
