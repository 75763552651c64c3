#!/usr/bin/env python3
"""Functional patch of the ECO: the fan-in cones of the changed registers in the patched netlist,
and the 1.0 cones that they replace in the routed netlist. Logic of the patched netlist that a 1.0
net already computes, found by random simulation and proved with z3, is read from that net rather
than copied. Writes the patch as Tcl data for flow/eco_patch.tcl and a summary of the cones' sizes."""

import argparse
import os
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|s?lgcp|slgcp)")


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_directions(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for match in PORT.finditer(body):
            kind, msb, lsb, name = match.groups()
            if msb is None:
                self.ports[name] = kind
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
        self.directions = directions
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            if master not in directions:
                sys.exit(f"eco_cones: {path}: cell {master} of {name} is not in the LEF")
            name = bare(name)
            connections = {pin: bare(net) for pin, net in PIN.findall(pins) if net.strip()}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: {path}: pin {pin} of {master} is not in the LEF")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_boundary(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_") or name in self.kept

    def cone(self, nets, stop, matched=None, chosen=None, references=None, place=None, old_depth=None, prove=None):
        """Combinational cells behind the nets, up to registers, macros, ports, the cells in stop and
        the nets in matched. Of the 1.0 nets that match, chosen takes the one driven nearest to the
        reference point of the register whose cone reaches it first."""
        matched = matched or {}
        references = references or {}
        cells = []
        seen = set()
        refused = set()
        boundary = set()
        pending = [(net, references.get(net)) for net in nets]
        while pending:
            net, reference = pending.pop(0)
            if net in matched and net not in nets and net not in refused:
                if net not in chosen:
                    for old_net in sorted(matched[net], key=lambda old_net: (old_depth(old_net), place(old_net, reference)))[:3]:
                        if prove(net, old_net):
                            chosen[net] = old_net
                            break
                    else:
                        refused.add(net)
                if net in chosen:
                    boundary.add(("net", net))
                    continue
            if net not in self.driver:
                if net not in self.ports:
                    sys.exit(f"eco_cones: net {net} has no driver")
                boundary.add(("port", net))
                continue
            name, pin = self.driver[net]
            if self.is_boundary(name) or name in stop:
                boundary.add((name, pin))
                continue
            if name in seen:
                continue
            seen.add(name)
            cells.append(name)
            master, connections = self.cells[name]
            for input_pin, input_net in connections.items():
                if self.directions[master][input_pin] != "OUTPUT":
                    pending.append((input_net, reference))
        return cells, boundary


def read_def_locations(path):
    """Placed location of every component of a DEF, by its netlist name."""
    locations = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if inside and match:
            locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def read_functions(path):
    """Output functions of the combinational cells, as Python expressions of their input pins."""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell:
            text = match.group(1)
            if re.search(r"\bI?QN?\b|int_|CLK", text):
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
            functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def signatures(netlist, functions, width, seed_of):
    """Random simulation of the combinational logic: a word of width bits on every net, with each
    register output, macro output, added cell output and input port drawn from its name."""
    mask = (1 << width) - 1
    values = {}
    netlist.depth = {}
    for net, kind in netlist.ports.items():
        if kind == "input":
            values[net] = seed_of(("port", net))
    pending = {}
    for name, (master, connections) in netlist.cells.items():
        outputs = [(pin, net) for pin, net in connections.items() if netlist.directions[master][pin] == "OUTPUT"]
        if master in functions and all(pin in functions[master] for pin, _ in outputs) and not netlist.is_boundary_cell(name):
            pending[name] = outputs
        else:
            for pin, net in outputs:
                if pin == "Q_N":
                    values[net] = seed_of(("cell", name, "Q")) ^ mask
                else:
                    values[net] = seed_of(("cell", name, pin))
    order = list(pending)
    progress = True
    while progress and order:
        progress = False
        waiting = []
        for name in order:
            master, connections = netlist.cells[name]
            scope = {"ZERO": 0, "ONE": mask}
            ready = True
            level = 0
            for pin, net in connections.items():
                if netlist.directions[master][pin] == "OUTPUT":
                    continue
                if net not in values:
                    ready = False
                    break
                scope[pin] = values[net]
                level = max(level, netlist.depth.get(net, 0))
            if not ready:
                waiting.append(name)
                continue
            for pin, net in pending[name]:
                values[net] = eval(functions[master][pin], {}, scope) & mask
                netlist.depth[net] = level + 1
            progress = True
        order = waiting
    return values


class Prover:
    """Proves a match exactly: both nets as functions of the register, macro and port outputs that
    bound the logic, each a one-bit vector named as in the random simulation."""

    def __init__(self, old, new, functions, added):
        import z3
        self.z3 = z3
        self.netlists = {"old": old, "new": new}
        self.functions = functions
        self.added = added
        self.memo = {"old": {}, "new": {}}
        self.proved = 0
        self.refuted = 0

    def expression(self, side, net):
        z3 = self.z3
        netlist = self.netlists[side]
        memo = self.memo[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current not in netlist.driver:
                memo[current] = z3.BitVec(repr(("port", current)), 1)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, connections = netlist.cells[name]
            if not netlist.is_boundary_cell(name) and master in self.functions and pin in self.functions[master]:
                inputs = [input_net for input_pin, input_net in connections.items()
                          if netlist.directions[master][input_pin] != "OUTPUT"]
                missing = [input_net for input_net in inputs if input_net not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {"ZERO": z3.BitVecVal(0, 1), "ONE": z3.BitVecVal(1, 1)}
                for input_pin, input_net in connections.items():
                    if netlist.directions[master][input_pin] != "OUTPUT":
                        scope[input_pin] = memo[input_net]
                memo[current] = eval(self.functions[master][pin], {}, scope)
            elif pin == "Q_N":
                memo[current] = ~z3.BitVec(repr(("cell", name, "Q")), 1)
            else:
                memo[current] = z3.BitVec(repr(("cell", name, pin)), 1)
            stack.pop()
        return memo[net]

    def equal(self, new_net, old_net):
        z3 = self.z3
        solver = z3.Solver()
        solver.set("rlimit", 20000000)
        solver.add(self.expression("new", new_net) != self.expression("old", old_net))
        result = solver.check()
        if result == z3.unsat:
            self.proved += 1
            return True
        self.refuted += 1
        return False


def match_nets(old, new, functions, added, width):
    """New nets whose random-simulation word equals that of a 1.0 net. The patch reads the 1.0 net
    instead of copying the logic behind it; equivalence of the final netlist confirms each match."""
    import random

    def seed_of(key):
        return random.Random(repr(key)).getrandbits(width)

    old.is_boundary_cell = lambda name: old.is_boundary(name)
    new.is_boundary_cell = lambda name: new.is_boundary(name) and name not in new.kept or name in added
    old_values = signatures(old, functions, width, seed_of)
    new_values = signatures(new, functions, width, seed_of)
    by_value = {}
    for net, value in old_values.items():
        if net in old.driver or net in old.ports:
            by_value.setdefault(value, []).append(net)
    # Random patterns can miss a rare difference (an address decode, say), so each match that the
    # cone search uses is then proved.
    matched = {}
    for net, value in new_values.items():
        if value in by_value:
            # a 1.0 net that lies deeper in its logic than the new one would lengthen the new paths
            shallow = [old_net for old_net in by_value[value]
                       if old.depth.get(old_net, 0) <= new.depth.get(net, 0) + 2]
            if shallow:
                matched[net] = shallow
    return matched, old_values, new_values


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed 1.0 netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True, help="patterns of the changed and added registers")
    parser.add_argument("--def", dest="def_file", required=True, help="routed 1.0 layout, for the places")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells, for their functions")
    parser.add_argument("--width", type=int, default=65536, help="random patterns of the net matching")
    parser.add_argument("--scan-map", required=True, help="plain:scan master pairs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    # Cells that the RTL instantiates (the reset bypass multiplexer, say) keep their names in both
    # netlists, so the patch connects to them rather than copying them.
    old.kept = set()
    new.kept = {name for name in new.cells if not re.fullmatch(r"_\d+_", name) and name in old.cells}
    scan_map = dict(pair.split(":") for pair in args.scan_map.split())

    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    targets = []
    for pattern in patterns:
        matched = sorted(name for name in new.cells if fnmatch.fnmatchcase(name, pattern))
        if not matched:
            sys.exit(f"eco_cones: {pattern} matches no cell of the patched netlist")
        targets.extend(matched)

    changed = [name for name in targets if name in old.cells]
    added = [name for name in targets if name not in old.cells]

    # data and enable inputs of the targets; clocks, resets and scan pins are hung on the 1.0 nets
    hung = {"CLK", "RESET_B", "SCE", "SCD", "SET_B"}
    inputs = []
    for name in targets:
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if directions[master][pin] == "INPUT" and pin not in hung:
                inputs.append((name, pin, net))

    functions = read_functions(args.liberty)
    matched, old_values, new_values = match_nets(old, new, functions, set(added), args.width)

    # every register or gate whose data or enable differs by random simulation must be listed
    unlisted = []
    for name, (master, connections) in new.cells.items():
        if name in targets or name not in old.cells or not new.is_boundary(name) or name in new.kept:
            continue
        old_connections = old.cells[name][1]
        for pin, net in connections.items():
            if pin in hung or new.directions[master][pin] == "OUTPUT" or pin not in old_connections:
                continue
            if new_values.get(net) != old_values.get(old_connections[pin]):
                unlisted.append(f"{name}/{pin}")
    if unlisted:
        sys.exit("eco_cones: inputs that differ from 1.0 but are not in the register list: " + " ".join(sorted(unlisted)))

    # 1.0 placement: each target's reference point is its own place, or for an added cell that of the
    # 1.0 cell whose name shares the longest start with its own
    locations = read_def_locations(args.def_file)

    def located(name):
        if name in locations:
            return locations[name]
        return locations[max(old.cells, key=lambda other: (len(os.path.commonprefix([name, other])), other))]

    def place(old_net, reference):
        if reference is None or old_net not in old.driver:
            return 0
        x, y = located(old.driver[old_net][0])
        return abs(x - reference[0]) + abs(y - reference[1])

    references = {}
    for name, pin, net in inputs:
        references.setdefault(net, located(name))
    chosen = {}
    prover = Prover(old, new, functions, set(added))
    cells, boundary = new.cone([net for _, _, net in inputs], set(added), matched, chosen, references, place,
                               lambda old_net: old.depth.get(old_net, 0), prover.equal)
    for name, pin in sorted(boundary):
        if name == "net":
            continue
        if name == "port":
            if pin not in old.ports:
                sys.exit(f"eco_cones: port {pin} is not in the 1.0 netlist")
        elif name not in old.cells and name not in added:
            sys.exit(f"eco_cones: boundary {name}/{pin} is neither in the 1.0 netlist nor added")

    # the 1.0 cones behind the changed registers' inputs, for the sweep
    old_nets = []
    for name in changed:
        master, connections = old.cells[name]
        for pin, net in connections.items():
            if directions[master][pin] == "INPUT" and pin not in hung:
                old_nets.append(net)
    old_cells, _ = old.cone(old_nets, set())

    # patch data: cells, their connections and the rewired inputs
    def source(net):
        """The 1.0 source of a boundary net, or the new net driven inside the patch."""
        if net in new.driver:
            name, pin = new.driver[net]
            if name in cells or name in added:
                return f"new {tcl('eco_' + net)}"
            if net in chosen:
                return f"net {tcl(chosen[net])}"
            return f"pin {tcl(name)} {pin}"
        return f"port {tcl(net)}"

    with open(args.out, "w") as out:
        out.write("# generated by flow/eco_cones.py from the patched netlist and the routed 1.0 netlist\n")
        out.write("set eco_cells {\n")
        for name in cells:
            out.write(f"  {{{tcl('eco' + name if name.startswith('_') else 'eco_' + name)} {new.cells[name][0]}}}\n")
        out.write("}\n")
        out.write("set eco_added {\n")
        for name in added:
            master = new.cells[name][0]
            out.write(f"  {{{tcl(name)} {scan_map.get(master, master)}}}\n")
        out.write("}\n")
        out.write("set eco_changed {\n")
        for name in changed:
            out.write(f"  {tcl(name)}\n")
        out.write("}\n")

        # each connection: instance (new name), pin, source of its net
        out.write("set eco_connections {\n")
        for name in cells:
            new_name = "eco" + name if name.startswith("_") else "eco_" + name
            master, connections = new.cells[name]
            for pin, net in connections.items():
                if directions[master][pin] == "OUTPUT":
                    out.write(f"  {{{tcl(new_name)} {pin} new {tcl('eco_' + net)}}}\n")
                else:
                    out.write(f"  {{{tcl(new_name)} {pin} {source(net)}}}\n")
        for name, pin, net in inputs:
            out.write(f"  {{{tcl(name)} {pin} {source(net)}}}\n")
        for name in added:
            master, connections = new.cells[name]
            for pin, net in connections.items():
                if directions[master][pin] == "OUTPUT":
                    out.write(f"  {{{tcl(name)} {pin} new {tcl('eco_' + net)}}}\n")
        out.write("}\n")

        # clock, reset and scan enable of the added cells: the root of each, behind buffers, whose
        # 1.0 tree they are hung on, or the new net of an added clock gate
        out.write("set eco_hung {\n")
        for name in added:
            master, connections = new.cells[name]
            for pin, net in connections.items():
                if pin not in hung or pin == "SCD":
                    continue
                while net in new.driver and re.match(r"sg13g2_buf_", new.cells[new.driver[net][0]][0]):
                    net = new.cells[new.driver[net][0]][1]["A"]
                out.write(f"  {{{tcl(name)} {pin} {source(net)}}}\n")
        out.write("}\n")

        out.write("set eco_old_cone {\n")
        for name in old_cells:
            out.write(f"  {tcl(name)}\n")
        out.write("}\n")

    with open(args.summary, "w") as summary:
        summary.write(f"registers changed: {len(changed)}\n")
        summary.write(f"cells added: {len(added)} ({' '.join(added)})\n")
        summary.write(f"cone cells copied: {len(cells)}\n")
        summary.write(f"cone inputs found in the 1.0 netlist by random simulation: {len([b for b in boundary if b[0] == 'net'])}"
                      f" (matches proved {prover.proved}, refuted or undecided {prover.refuted})\n")
        summary.write(f"1.0 cone cells behind the changed registers: {len(old_cells)}\n")
        boundary_cells = sorted({name for name, _ in boundary if name != 'port'})
        summary.write(f"boundary registers and macros: {len(boundary_cells)}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
