#!/usr/bin/env python3
# ======================================================================
# timer_correlation.py : flow timer against sign-off, endpoint by endpoint
# ======================================================================
"""Compares the flow's final timing with sign-off's, endpoint by endpoint:
sign-off's worst setup endpoints of one mode and corner and its worst hold
endpoints of another, each against the flow's slack at the same endpoint.
Paths between registers must agree within the limit. A path from or to a
top-level port may differ up to the port limit, because the flow's timer
takes an input delay's reference from its own clock arrivals (review
rows P29 and G4); such a path is listed with that cause.

The check fails on a difference past its limit, on an endpoint that the
flow's list lacks, on fewer endpoints than asked, and on any line of
either input that does not parse.
"""

import argparse
import glob
import os
import sys

PORT_CAUSE = "port path: input delay referenced to the flow timer's own clock arrivals (rows P29, G4)"


def fail(message):
    print(f"timer_correlation: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def signoff_slacks(folder, side):
    """Worst slack by endpoint from sign-off's fact tables of one mode and corner."""
    files = sorted(glob.glob(os.path.join(folder, "*.tsv")))
    if not files:
        fail(f"no fact table in {folder}")
    ends = {}
    for path in files:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    fail(f"{path}:{number}: unparsed slack row")
                kind, _, at_port, value, end, start = fields[1:]
                if kind != side:
                    continue
                try:
                    slack = float(value)
                except ValueError:
                    fail(f"{path}:{number}: slack {value!r}")
                end, start = plain(end), plain(start)
                if end not in ends or slack < ends[end][0]:
                    ends[end] = (slack, start, at_port == "1")
    if not ends:
        fail(f"no {side} slack rows in {folder}")
    return ends


def flow_slacks(path, kind, scene):
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}:{number}: unparsed line")
            if fields[0] != kind or fields[1] != scene:
                continue
            try:
                slack = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: slack {fields[2]!r}")
            end = plain(fields[4])
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, plain(fields[3]))
    if not ends:
        fail(f"no {kind} endpoints of {scene} in {path}")
    return ends


def is_port(name):
    return "/" not in name


def compare(title, signoff, flow, count, limit, port_limit):
    worst = sorted(signoff.items(), key=lambda item: item[1][0])[:count]
    if len(worst) < count:
        fail(f"{title}: sign-off lists {len(worst)} endpoints, {count} asked")
    failures = []
    register_worst = 0.0
    port_worst = 0.0
    ports = 0
    print(f"{title}: {count} worst sign-off endpoints")
    print(f"  {'sign-off':>9} {'flow':>9} {'diff':>8}  endpoint")
    for end, (slack, start, at_port) in worst:
        if end not in flow:
            failures.append(f"{end}: not among the flow's listed endpoints")
            print(f"  {slack:9.4f} {'-':>9} {'-':>8}  {end} (missing)")
            continue
        flow_slack = flow[end][0]
        difference = flow_slack - slack
        port = at_port or is_port(start) or is_port(end)
        note = ""
        if port:
            ports += 1
            port_worst = max(port_worst, abs(difference))
            if abs(difference) > port_limit:
                failures.append(f"{end}: port path {difference:+.4f} ns")
            elif abs(difference) > limit:
                note = f" ({PORT_CAUSE})"
        else:
            register_worst = max(register_worst, abs(difference))
            if abs(difference) > limit:
                failures.append(f"{end}: {difference:+.4f} ns")
        print(f"  {slack:9.4f} {flow_slack:9.4f} {difference:+8.4f}  {end}{note}")
    print(f"{title}: between registers at most {register_worst:.4f} ns (limit {limit}), "
          f"{ports} port paths at most {port_worst:.4f} ns (limit {port_limit})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="the final stage's endpoint list")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder")
    parser.add_argument("--setup", nargs=3, metavar=("MODE", "CORNER", "SCENE"),
                        default=["func", "slow_1p08V_125C", "slow_func"])
    parser.add_argument("--hold", nargs=3, metavar=("MODE", "CORNER", "SCENE"),
                        default=["func_aged", "fast_1p32V_m40C", "fast_func_aged"])
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--limit", type=float, default=0.010)
    parser.add_argument("--port-limit", type=float, default=0.030)
    args = parser.parse_args()
    if not os.path.exists(args.flow):
        fail(f"no file {args.flow}")
    failures = []
    for title, (mode, corner, scene), side, kind in (("Setup", args.setup, "max", "setup"),
                                                      ("Hold", args.hold, "min", "hold")):
        signoff = signoff_slacks(os.path.join(args.signoff, mode, corner), side)
        flow = flow_slacks(args.flow, kind, scene)
        failures += compare(f"{title} {mode} {corner}", signoff, flow, args.count, args.limit, args.port_limit)
    for failure in failures:
        print(f"  fails: {failure}")
    if failures:
        fail(f"{len(failures)} endpoints past their limit or missing")
    print("timer_correlation: pass")


if __name__ == "__main__":
    main()
