#!/usr/bin/env python3
# ======================================================================
# gate_outputs.py : clock gate outputs listed for the reset check
# ======================================================================

import argparse
import re
import sys


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def netlist_modules(path):
    """Instances of every module in a netlist, as {module: [(cell, name)]}."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    words = [match.group(0) for match in TOKEN.finditer(text)]

    modules, current, position = {}, None, 0
    while position < len(words):
        word = words[position]
        if word == "module":
            current = words[position + 1]
            modules[current] = []
            while words[position] != ";":
                position += 1
        elif word == "endmodule":
            current = None
        elif current is not None and word not in KEYWORDS and word != ";":
            # One statement: a cell, its parameters if any, and its name
            end = position
            while words[end] != ";":
                end += 1
            statement = words[position:end]
            position = end
            name = statement[1] if len(statement) > 2 else None
            if name == "#":
                depth, index = 0, 2
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[index], 0)
                    index += 1
                    if depth == 0:
                        break
                name = statement[index]
            if name is not None and statement[0] != "assign":
                modules[current].append((statement[0], name))
        elif current is not None and word in KEYWORDS:
            while words[position] != ";":
                position += 1
        position += 1
    return modules


def netlist_gates(path, top, cell):
    """Hierarchical paths of every instance of cell below top."""
    modules = netlist_modules(path)
    if top not in modules:
        sys.exit(f"gate_outputs: no module {top} in {path}")
    found = []

    def walk(module, prefix):
        for child, name in modules[module]:
            if child == cell:
                found.append(prefix + [name])
            elif child in modules:
                walk(child, prefix + [name])

    walk(top, [])
    return found


# ----------------------------------------------------------------------
# Elaborated names from a value dump
# ----------------------------------------------------------------------

def dump_gates(path, pins):
    """Scopes of a VCD header that hold every pin of the cell."""
    found, stack, names = [], [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
                names.append(set())
            elif words[0] == "$upscope":
                if pins <= names.pop():
                    found.append(stack[1:])
                stack.pop()
            elif words[0] == "$var" and names:
                names[-1].add(words[4])
            elif words[0] == "$enddefinitions":
                break
    return found


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def reference(instance, path, pin):
    parts = [instance] + [f"{name} " if name.startswith("\\") else name for name in path] + [pin]
    return ".".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Lists the outputs of every clock gate cell of a design.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist")
    source.add_argument("--dump", help="VCD of the elaborated RTL, header only")
    parser.add_argument("--top", default="baldachin")
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--output", default="GCLK")
    parser.add_argument("--inputs", nargs="+", default=["CLK", "GATE", "SCE"])
    parser.add_argument("--instance", default="dut", help="the design's instance in the testbench")
    parser.add_argument("--least", type=int, default=1, help="fewest gates the design may have")
    parser.add_argument("--include", required=True, help="SystemVerilog include with the gate outputs")
    arguments = parser.parse_args()

    if arguments.netlist:
        gates = netlist_gates(arguments.netlist, arguments.top, arguments.cell)
        origin = arguments.netlist
    else:
        gates = dump_gates(arguments.dump, {arguments.output, *arguments.inputs})
        origin = arguments.dump
    least = max(arguments.least, 1)
    if len(gates) < least:
        sys.exit(f"gate_outputs: {len(gates)} {arguments.cell} gates in {origin}, at least {least} expected")

    with open(arguments.include, "w") as handle:
        handle.write(f"// {arguments.cell} outputs found in {origin}\n")
        handle.write(f"localparam int GATES = {len(gates)};\n\n")
        handle.write("wire [GATES-1:0] gate_clock;\n\n")
        for index, path in enumerate(gates):
            handle.write(f"assign gate_clock[{index}] = {reference(arguments.instance, path, arguments.output)};\n")
        handle.write("\nlocalparam string GATE_NAME [GATES] = '{\n")
        names = [".".join(plain(name) for name in path).replace("\\", "\\\\").replace('"', '\\"')
                 for path in gates]
        handle.write(",\n".join(f'    "{name}"' for name in names))
        handle.write("\n};\n")
    print(f"gate_outputs: {len(gates)} {arguments.cell} gates in {origin}")


if __name__ == "__main__":
    main()
