#!/usr/bin/env python3
# ======================================================================
# power_groups.py : workload power by register group
# ======================================================================
"""Sums the sign-off power table by register group, clock tree part and
macro, and adds the enable rates that the simulator measured for the gated
groups. Every instance falls in exactly one group, and the groups must add
up to the table's own total and to the reported figure, if one is given."""

import argparse
import collections
import csv
import json
import re
import sys

REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
MACRO = re.compile(r"^RM_IHPSG13_")

TOLERANCE = 0.001

# A name of the layout that came from the RTL keeps its dots and brackets,
# one that a flow step derived from it has them replaced by underscores.
# The output FIFO's entries are an array of its unit, not of the loop.
CROSSING_ENTRY = re.compile(r"^u_cdc_fifo[./_]g_entry")
OUTPUT_ENTRY = re.compile(r"^u_output[./_](g_entry|entry_q\[)")
CHANNEL_STATE = re.compile(r"^(u_input[./_]g_history|u_scorer[./_]g_channel|u_acs[./_]g_trellis|u_acs[./_]g_pending)")
TRUNK = re.compile(r"^(clk_core|clk_fe)_")

# Groups in the order of the report, with the gates whose rate they take
GROUPS = [
    ("crossing FIFO entry registers", "crossing"),
    ("crossing FIFO entry gates", "crossing"),
    ("crossing FIFO gate drivers and leaves", "crossing"),
    ("output FIFO entry registers", "output"),
    ("output FIFO entry gates", "output"),
    ("output FIFO gate drivers and leaves", "output"),
    ("u_input.g_history registers", "u_input.g_history"),
    ("u_scorer.g_channel registers", "u_scorer.g_channel"),
    ("u_acs.g_trellis registers", "u_acs.g_trellis"),
    ("u_acs.g_pending registers", "u_acs.g_pending"),
    ("per-channel gates", "channel"),
]
CLOCK_GROUPS = ["other clock gates", "clock trunk and taps", "clock leaf buffers", "clock balance buffers",
                "SRAM capture buffers", "SRAM clock advance"]


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

class Unreadable(Exception):
    pass


def read_table(path):
    """Rows of the per-instance table as (instance, cell, parts, total)."""
    try:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise Unreadable(f"{path} is empty")

    header = lines[0].split("\t")
    if len(header) < 6 or header[0] != "instance":
        raise Unreadable(f"{path}: the header has no instance column and five more: {lines[0]!r}")

    rows, seen = [], set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 6:
            raise Unreadable(f"{path} line {number}: {len(fields)} columns, at least 6 expected")
        try:
            parts = [float(field) for field in fields[2:5]]
            total = float(fields[5])
        except ValueError:
            raise Unreadable(f"{path} line {number}: power is not a number: {line!r}")
        if fields[0] in seen:
            raise Unreadable(f"{path} line {number}: instance {fields[0]} is listed twice")
        seen.add(fields[0])
        rows.append((fields[0], fields[1], parts, total))
    if not rows:
        raise Unreadable(f"{path} lists no instance")
    return header, rows


# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

def unit_of(name):
    """Top-level instance that holds a name, or top."""
    head = re.split(r"[./]", name, maxsplit=1)
    return head[0] if len(head) > 1 and head[0].startswith("u_") else "top"


def group_of(name, cell):
    if MACRO.match(cell):
        return "SRAM macros"
    if REGISTER.match(cell):
        if CROSSING_ENTRY.match(name):
            return "crossing FIFO entry registers"
        if OUTPUT_ENTRY.match(name):
            return "output FIFO entry registers"
        channel = CHANNEL_STATE.match(name)
        if channel:
            return re.sub(r"[/_](g_)", r".\1", channel.group(1), count=1) + " registers"
        return f"other registers, {unit_of(name)}"
    if CLOCK_GATE.match(cell):
        if CROSSING_ENTRY.match(name):
            return "crossing FIFO entry gates"
        if OUTPUT_ENTRY.match(name):
            return "output FIFO entry gates"
        return "per-channel gates" if CHANNEL_STATE.match(name) else "other clock gates"
    if "g_entry" in name and ("_driver" in name or "_leaf_" in name):
        if CROSSING_ENTRY.match(name):
            return "crossing FIFO gate drivers and leaves"
        if OUTPUT_ENTRY.match(name):
            return "output FIFO gate drivers and leaves"
    # A balance buffer behind a tap also starts with the clock's name
    if "_delay_" in name:
        return "clock balance buffers"
    if "_capture_" in name:
        return "SRAM capture buffers"
    if re.search(r"u_macro_advance", name):
        return "SRAM clock advance"
    if TRUNK.match(name):
        return "clock trunk and taps"
    if name.startswith("clkbuf_"):
        return "clock leaf buffers"
    return "other logic"


# ----------------------------------------------------------------------
# Enable rates
# ----------------------------------------------------------------------

def read_rates(path):
    """Clock edges and enabled edges of every gate, by gated group, and the
    ungated groups with a load condition."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")

    gates, candidates = collections.defaultdict(list), []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "ENABLE" and len(fields) == 5:
                scope, edges, enabled = fields[1], int(fields[2]), int(fields[3])
                if CROSSING_ENTRY.match(scope):
                    key = "crossing"
                elif OUTPUT_ENTRY.match(scope):
                    key = "output"
                else:
                    key = re.split(r"\[", scope, maxsplit=1)[0]
                    gates["channel"].append((scope, edges, enabled))
                gates[key].append((scope, edges, enabled))
            elif fields[0] in ("LOAD", "HOLD") and len(fields) == 6:
                candidates.append((fields[0], fields[1], int(fields[2]), int(fields[3]), int(fields[4])))
        except ValueError:
            raise Unreadable(f"{path} line {number}: counts are not numbers: {line!r}")
    if not gates:
        raise Unreadable(f"{path} has no ENABLE line of a gate")
    for key, rows in gates.items():
        if any(edges <= 0 for _, edges, _ in rows):
            raise Unreadable(f"{path}: a gate of {key} saw no clock edge")
    return gates, candidates


def gate_rates(rows):
    rates = [enabled / edges for _, edges, enabled in rows]
    mean = sum(enabled for _, _, enabled in rows) / sum(edges for _, edges, _ in rows)
    return mean, min(rates), max(rates), len(rows)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", nargs="?", default="build/signoff/baldachin/power/instances.tsv",
                        help="sign-off's per-instance power table")
    parser.add_argument("--enable-rates", metavar="FILE", help="the simulator's enable rates")
    parser.add_argument("--report", help="sign-off report whose power_mw the groups must match")
    parser.add_argument("--csv", help="write the groups here too")
    parser.add_argument("--text", help="write the table here too")
    arguments = parser.parse_args()

    try:
        header, rows = read_table(arguments.table)
        gates, candidates = read_rates(arguments.enable_rates) if arguments.enable_rates else ({}, [])
    except Unreadable as error:
        sys.exit(f"power_groups: {error}")

    # Sums
    power = collections.defaultdict(float)
    count = collections.Counter()
    for name, cell, _, total in rows:
        group = group_of(name, cell)
        power[group] += total
        count[group] += 1

    table_total = sum(total for _, _, _, total in rows)
    parts_total = sum(sum(parts) for _, _, parts, _ in rows)
    grouped = sum(power.values())

    totals = [("the total column", table_total), (" + ".join(header[2:5]), parts_total)]
    if arguments.report:
        try:
            with open(arguments.report) as handle:
                figure = json.load(handle)["figures"]["power_mw"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            sys.exit(f"power_groups: no power_mw figure in {arguments.report} ({error})")
        totals.append((f"power_mw of {arguments.report}", figure / 1e3))

    # Rows of the report
    units = sorted({group for group in power if group.startswith("other registers")},
                   key=lambda group: (group.endswith(", top"), group))
    order = [name for name, _ in GROUPS] + units + CLOCK_GROUPS + ["SRAM macros", "other logic"]
    gate_key = dict(GROUPS)
    report = []
    for group in order:
        if group not in power:
            continue
        rate = None
        if gates and group in gate_key and gate_key[group] in gates:
            rate = gate_rates(gates[gate_key[group]])
        report.append((group, count[group], power[group] * 1e3, 100.0 * power[group] / grouped, rate))

    lines = []
    width = max(len(row[0]) for row in report)
    lines.append(f"{'Group':<{width}}  {'Cells':>7}  {'Power mW':>9}  {'Share %':>7}  "
                 f"{'Enable':>7}  {'Least':>7}  {'Most':>7}  {'Gates':>5}")
    lines.append("-" * (width + 68))
    for group, cells, milliwatts, share, rate in report:
        line = f"{group:<{width}}  {cells:>7}  {milliwatts:>9.3f}  {share:>7.2f}"
        if rate:
            line += f"  {rate[0]:>7.4f}  {rate[1]:>7.4f}  {rate[2]:>7.4f}  {rate[3]:>5}"
        lines.append(line)
    lines.append("-" * (width + 68))
    lines.append(f"{'total':<{width}}  {len(rows):>7}  {grouped * 1e3:>9.3f}  {100.0:>7.2f}")

    if candidates:
        lines.append("")
        lines.append("Register groups with a load condition and no gate")
        width = max(len(candidate[1]) for candidate in candidates)
        lines.append(f"{'Kind':<5}  {'Group':<{width}}  {'Flops':>5}  {'Edges':>7}  {'Loads':>7}  {'Rate':>7}  Candidate")
        for kind, group, flops, edges, loads in candidates:
            rate = loads / edges if edges else 0.0
            lines.append(f"{kind:<5}  {group:<{width}}  {flops:>5}  {edges:>7}  {loads:>7}  {rate:>7.4f}  "
                         f"{'yes' if flops >= 16 and rate < 0.5 else 'no'}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.text:
        with open(arguments.text, "w") as handle:
            handle.write(text)
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "cells", "power_mw", "share_pct", "enable_rate", "least_rate", "most_rate", "gates"])
            for group, cells, milliwatts, share, rate in report:
                rates = [f"{rate[0]:.6f}", f"{rate[1]:.6f}", f"{rate[2]:.6f}", rate[3]] if rate else ["", "", "", ""]
                writer.writerow([group, cells, f"{milliwatts:.6f}", f"{share:.4f}"] + rates)

    # Sums against the totals
    failed = False
    for label, total in totals:
        if total <= 0 or abs(grouped - total) > TOLERANCE * total:
            print(f"power_groups: the groups give {grouped * 1e3:.4f} mW, {label} {total * 1e3:.4f} mW")
            failed = True
    if failed:
        sys.exit(1)
    print(f"power_groups: {len(rows)} instances in {len(report)} groups, {grouped * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
