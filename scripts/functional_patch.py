#!/usr/bin/env python3
"""Functional ECO patch: the patched RTL's changed register cones, copied into a routed database.

Synthesis restructures logic far from a change, so we compare the released and patched netlists by
random simulation, with the same patterns on every register, macro and input of both. A register whose
inputs differ gets its new cone, copied down to nets that match a released net still in the database.
Sign-off's equivalence check of the result is the proof.
"""

import argparse
import hashlib
import random
import re
import sys

# Cells that the kit update bans, and what the patch places in their stead
REPLACEMENTS = {
    "sg13g2_buf_1": "sg13g2_buf_2",
    "sg13g2_inv_1": "sg13g2_inv_2",
    "sg13g2_a21oi_2": "sg13g2_a21oi_1",
}
SPLIT_CELLS = {"sg13g2_a221oi_1"}
BANNED_WITHOUT_REPLACEMENT = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"}

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1

CELL_RE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
PIN_RE = re.compile(r"\.(\w+)\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]*(?:\s*\[\d+\])?)\s*\)")
ASSIGN_RE = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")
PORT_RE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;\s*$")


def net_name(text):
    """One bit of a net as the flow's database names it, or a constant"""
    text = text.strip()
    if re.fullmatch(r"1'[hb][01]", text):
        return "const" + text[-1]
    if text.startswith("\\"):
        base, _, rest = text[1:].partition(" ")
        return base + rest.strip()
    return text.replace(" ", "")


class Netlist:
    """A flat structural Verilog netlist, as Yosys or OpenROAD writes it"""

    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.alias = {}
        cell = None
        with open(path) as handle:
            for line in handle:
                if cell is not None:
                    cell[2] += line
                    if ");" in line:
                        self.add_cell(*cell)
                        cell = None
                    continue
                port = PORT_RE.match(line)
                if port:
                    kind, high, low, name = port.groups()
                    name = net_name(name)
                    bits = [name] if high is None else [
                        f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    if kind == "input":
                        self.inputs.update(bits)
                    continue
                assign = ASSIGN_RE.match(line)
                if assign:
                    self.alias[net_name(assign.group(1))] = net_name(assign.group(2))
                    continue
                start = CELL_RE.match(line)
                if start and start.group(1) not in ("module", "input", "output", "wire", "assign"):
                    cell = [start.group(1), net_name(start.group(2)), start.group(3)]
                    if ");" in line:
                        self.add_cell(*cell)
                        cell = None
        if cell is not None:
            sys.exit(f"functional_patch: {path} ends inside cell {cell[1]}")
        if not self.cells:
            sys.exit(f"functional_patch: no cell read from {path}")

    def add_cell(self, master, name, text):
        pins = {pin: net_name(net) for pin, net in PIN_RE.findall(text)}
        if not pins:
            sys.exit(f"functional_patch: cell {name} has no pins")
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def read_lef_outputs(paths):
    """Output pins of every macro in the LEF files"""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not outputs:
        sys.exit("functional_patch: no macro read from the LEF files")
    return outputs


def read_liberty(path):
    """Output functions of the combinational cells"""
    functions = {}
    state = set()
    cell = pin = direction = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                functions.setdefault(cell, {})
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(|\s*clock_gating_integrated_cell", line):
                state.add(cell)
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin, direction = found.group(1), None
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found:
                direction = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and pin and direction == "output":
                functions[cell][pin] = found.group(1)
    for cell in state:
        functions.pop(cell, None)
    functions = {cell: pins for cell, pins in functions.items() if pins}
    if not functions:
        sys.exit(f"functional_patch: no cell function read from {path}")
    return functions


def python_function(text):
    """A Liberty function as a Python expression over integers, one pattern a bit"""
    if text.strip() in ("0", "1"):
        return compile("0" if text.strip() == "0" else "-1", text, "eval")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


def random_value(key):
    """The same patterns for a source of the same name in either netlist"""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest(), "big")
    return random.Random(seed).getrandbits(PATTERNS)


class Simulation:
    """Random patterns on every net of a netlist"""

    def __init__(self, netlist, outputs, functions):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.code = {}
        self.values = {}
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in outputs:
                sys.exit(f"functional_patch: cell {name} of master {master} is in no LEF")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[netlist.resolve(net)] = (name, pin)

    def is_source(self, master):
        return master not in self.functions

    def inputs(self, name):
        master, pins = self.netlist.cells[name]
        return {pin: self.netlist.resolve(net) for pin, net in pins.items() if pin not in self.outputs[master]}

    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("const"):
                self.values[current] = MASK if current == "const1" else 0
            elif current not in self.driver:
                kind = "port" if current in self.netlist.inputs else "open"
                self.values[current] = random_value(f"{kind}:{current}")
            else:
                name, pin = self.driver[current]
                master = self.netlist.cells[name][0]
                if self.is_source(master):
                    self.values[current] = random_value(f"cell:{name}:{pin}")
                else:
                    inputs = self.inputs(name)
                    missing = [n for n in inputs.values() if n not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    key = (master, pin)
                    if key not in self.code:
                        self.code[key] = python_function(self.functions[master][pin])
                    values = {p: self.values[n] for p, n in inputs.items()}
                    self.values[current] = eval(self.code[key], {}, {"v": values}) & MASK
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist of the routed database (6_final.v)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--out", required=True, help="Tcl patch for flow/eco2/patch.tcl")
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    functions = read_liberty(args.liberty)
    released = Netlist(args.released)
    patched = Netlist(args.patched)
    database = Netlist(args.database)
    database_nets = {net for _, pins in database.cells.values() for net in pins.values()}
    old = Simulation(released, outputs, functions)
    new = Simulation(patched, outputs, functions)

    # Registers, clock gates and macros match by name
    sources = lambda simulation: {
        name for name, (master, _) in simulation.netlist.cells.items() if simulation.is_source(master)}
    if sources(old) != sources(new):
        only_old = sorted(sources(old) - sources(new))[:10]
        only_new = sorted(sources(new) - sources(old))[:10]
        sys.exit(f"functional_patch: registers differ by name, released only {only_old}, patched only {only_new}")
    missing = sorted(name for name in sources(new) if name not in database.cells)[:10]
    if missing:
        sys.exit(f"functional_patch: registers not in the database: {missing}")

    # Changed register inputs
    targets = []
    for name in sorted(sources(new)):
        old_inputs = old.inputs(name)
        for pin, net in sorted(new.inputs(name).items()):
            if pin not in old_inputs:
                sys.exit(f"functional_patch: {name} has pin {pin} only in the patched netlist")
            if new.value(net) != old.value(old_inputs[pin]):
                targets.append((name, pin, net))
    for name, pin, _ in targets:
        print(f"functional_patch: changed {name}/{pin}")
    if not targets:
        sys.exit("functional_patch: the patched RTL changes no register input")

    # Released nets that the database still has, by their patterns and their complements
    known = {}
    inverted = {}
    for net in sorted(old.driver) + sorted(released.inputs):
        if net in database_nets:
            value = old.value(net)
            known.setdefault(value, net)
            inverted.setdefault(~value & MASK, net)

    # Each changed input's new cone, down to known nets
    copied = []
    new_nets = {}

    def patch_net(net):
        net = patched.resolve(net)
        value = new.value(net)
        if value in known:
            return "db", known[value]
        if net in new_nets:
            return "new", new_nets[net]
        # A database net of the opposite value takes one inverter
        if value in inverted:
            new_nets[net] = f"{args.prefix}_net_{len(new_nets) + 1}"
            copied.append(("sg13g2_inv_2", {"A": ("db", inverted[value])}, "Y", new_nets[net]))
            return "new", new_nets[net]
        if net.startswith("const") or net not in new.driver:
            sys.exit(f"functional_patch: net {net} has no driver and no match in the database")
        name, pin = new.driver[net]
        master = patched.cells[name][0]
        if new.is_source(master):
            sys.exit(f"functional_patch: net {net} comes from register {name}, which matches no database net")
        if master in BANNED_WITHOUT_REPLACEMENT:
            sys.exit(f"functional_patch: the cone holds {master}, which the kit update bans")
        new_nets[net] = f"{args.prefix}_net_{len(new_nets) + 1}"
        connections = {p: patch_net(n) for p, n in sorted(new.inputs(name).items())}
        copied.append((master, connections, pin, new_nets[net]))
        return "new", new_nets[net]

    moves = [(name, pin, patch_net(net)) for name, pin, net in targets]

    # Tcl patch: cells in order of their inputs, then the register pins that change nets
    lines = [f"# Generated by scripts/functional_patch.py from {args.released} and {args.patched}"]
    for count, (master, connections, out_pin, out_net) in enumerate(copied, start=1):
        cell = f"{args.prefix}_cell_{count}"
        pins = " ".join(f"{pin} {{{kind} {net}}}" for pin, (kind, net) in connections.items())
        command = "eco_split_cell" if master in SPLIT_CELLS else "eco_cell"
        lines.append(f"{command} {cell} {REPLACEMENTS.get(master, master)} {{{pins}}} {out_pin} {out_net}")
    for register, pin, (kind, net) in moves:
        lines.append(f"eco_connect {{{register}}} {pin} {{{kind} {net}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"functional_patch: {len(copied)} cells copied, {len(moves)} register pins moved, {args.out} written")


if __name__ == "__main__":
    main()
