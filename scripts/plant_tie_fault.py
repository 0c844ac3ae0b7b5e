#!/usr/bin/env python3
# ======================================================================
# plant_tie_fault.py : netlist copy with one tie cell fault
# ======================================================================

import argparse
import re
import sys

TIE_CELLS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
SWAPPED   = {"sg13g2_tiehi": "sg13g2_tielo", "sg13g2_tielo": "sg13g2_tiehi"}
KEYWORDS  = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

class Connection:
    def __init__(self, instance, cell, pin, bit, start, end):
        self.instance = instance
        self.cell = cell
        self.pin = pin
        self.bit = bit          # bit of a bus pin, or None
        self.start = start      # span of the net in the text
        self.end = end

    def label(self):
        pin = self.pin if self.bit is None else f"{self.pin}[{self.bit}]"
        return f"{plain(self.instance)}/{pin} ({self.cell})"


class Tie:
    def __init__(self, instance, cell, net, cell_span, pin_span):
        self.instance = instance
        self.cell = cell
        self.net = net
        self.cell_span = cell_span
        self.pin_span = pin_span
        self.loads = []

    def reset_loads(self):
        return [load for load in self.loads if load.pin == "RESET_B"]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_key(words):
    """A net as one string: a name, or a bit of a bus."""
    return "".join(word if not word.startswith("\\") else word + " " for word in words).strip()


def read_netlist(text, top):
    """Tie cells of the top module with their loads, and where its body starts."""
    words = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)
             if not match.group(0).startswith(("//", "/*"))]
    position = 0
    while position + 1 < len(words) and not (words[position][0] == "module" and words[position + 1][0] == top):
        position += 1
    if position + 1 >= len(words):
        raise ValueError(f"no module {top}")
    while words[position][0] != ";":
        position += 1
    body_start = words[position][2]
    position += 1

    ties, connections, others = {}, {}, set()
    while position < len(words) and words[position][0] != "endmodule":
        end = position
        while words[end][0] != ";":
            end += 1
        statement = words[position:end]
        position = end + 1
        keyword = statement[0][0]

        if keyword in KEYWORDS:
            if keyword in ("assign", "output"):
                others.update(word for word, _, _ in statement[1:])
            continue

        cell, instance = statement[0][0], statement[1][0]
        index = 3
        while index < len(statement):
            if statement[index][0] != ".":
                index += 1
                continue
            pin, pin_start, pin_end = statement[index + 1]
            depth, close = 0, index + 2
            while True:
                if statement[close][0] == "(":
                    depth += 1
                elif statement[close][0] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            inside = statement[index + 3:close]
            index = close + 1
            if not inside:
                continue

            # Bus pins list their bits from the most significant down
            if inside[0][0] == "{":
                parts, current = [], []
                for word in inside[1:-1]:
                    if word[0] == ",":
                        parts.append(current)
                        current = []
                    else:
                        current.append(word)
                parts.append(current)
                bits = [(bit, part) for bit, part in enumerate(reversed(parts))]
            else:
                bits = [(None, inside)]

            for bit, part in bits:
                if not part or "'" in part[0][0]:
                    continue
                net = net_key([word for word, _, _ in part])
                if cell in TIE_CELLS and pin == TIE_CELLS[cell]:
                    ties[net] = Tie(instance, cell, net, statement[0][1:], (pin_start, pin_end))
                else:
                    connections.setdefault(net, []).append(
                        Connection(instance, cell, pin, bit, part[0][1], part[-1][2]))

    for net, tie in ties.items():
        tie.loads = connections.get(net, [])
        if net.split("[")[0].strip() in others:
            tie.loads.append(Connection("(port or assign)", "", net, None, None, None))
    return list(ties.values()), body_start


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

def choose(ties, kind, instance):
    """The tie cell to fault: the named one, or the first shared tie-high on a RESET_B pin."""
    shared = [tie for tie in ties if len(tie.loads) > 1]
    if instance is not None:
        named = [tie for tie in shared if plain(tie.instance) == plain(instance)]
        return named[0] if named else None
    for tie in shared:
        if tie.cell == "sg13g2_tiehi" and tie.reset_loads():
            return tie
    if kind == "float" and shared:
        return shared[0]
    return None


def plant(text, body_start, tie, kind, load_name):
    """The faulty text and a description of the fault."""
    if kind == "swap":
        cell = SWAPPED[tie.cell]
        edits = [(*tie.cell_span, cell), (*tie.pin_span, TIE_CELLS[cell])]
        description = f"{plain(tie.instance)} changed from {tie.cell} to {cell}"
    else:
        floatable = [load for load in tie.loads if load.start is not None]
        if load_name is not None:
            floatable = [load for load in floatable
                         if f"{plain(load.instance)}/{load.pin}" == load_name
                         or f"{plain(load.instance)}/{load.pin}[{load.bit}]" == load_name]
        else:
            floatable = tie.reset_loads() or floatable
        if not floatable:
            return None, f"no load {load_name or ''} of {plain(tie.instance)} can be disconnected"
        load = floatable[0]

        # A bit of a bus pin needs a net of its own, which nothing drives
        if load.bit is None:
            edits = [(load.start, load.end, "")]
        else:
            edits = [(load.start, load.end, "planted_float"), (body_start, body_start, "\n wire planted_float;")]
        description = f"{load.label()} disconnected from {plain(tie.instance)} ({tie.cell})"

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, description


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes a netlist copy with one shared tie cell faulted.")
    parser.add_argument("netlist")
    parser.add_argument("kind", choices=("swap", "float"),
                        help="swap: tie-high and tie-low exchanged; float: one load left unconnected")
    parser.add_argument("--instance", help="tie cell instance (default: the first shared tie-high on a RESET_B pin)")
    parser.add_argument("--load", help="INSTANCE/PIN of the load to float (default: its first RESET_B load)")
    parser.add_argument("--top", default="baldachin")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        ties, body_start = read_netlist(text, arguments.top)
    except (ValueError, IndexError) as error:
        sys.exit(f"plant_tie_fault: cannot read {arguments.netlist}: {error}")

    shared = sum(1 for tie in ties if len(tie.loads) > 1)
    print(f"plant_tie_fault: {len(ties)} tie cells, {shared} of them shared")
    tie = choose(ties, arguments.kind, arguments.instance)
    if tie is None:
        wanted = arguments.instance or ("a shared tie-high on a RESET_B pin" if arguments.kind == "swap"
                                        else "any shared tie cell")
        sys.exit(f"plant_tie_fault: no shared tie cell for {arguments.kind} ({wanted}) in {arguments.netlist}")

    faulty, description = plant(text, body_start, tie, arguments.kind, arguments.load)
    if faulty is None:
        sys.exit(f"plant_tie_fault: {description}")
    with open(arguments.output, "w") as handle:
        handle.write(faulty)

    print(f"plant_tie_fault: {description}")
    print(f"plant_tie_fault: net {tie.net}, {len(tie.loads)} loads")
    for load in tie.loads:
        print(f"    {load.label()}")
    print(f"plant_tie_fault: written {arguments.output}")


if __name__ == "__main__":
    main()
