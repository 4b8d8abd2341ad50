#!/usr/bin/env python3
"""Functional ECO cones

Made release 1.1 on release 1.0's routed database. Release 1.1.1 is laid out afresh, so make no longer runs
this script; it runs at commit 18ef32f (make eco-layout).
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 256
MASK = (1 << WIDTH) - 1


# Liberty: pin directions, output functions, and which cells hold state
GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|[{}]')


def children(text, start, end):
    result = []
    depth = 0
    current = None
    for match in GROUP.finditer(text, start, end):
        if match.group(1):
            if depth == 0:
                current = (match.group(1), match.group(2).strip(), match.end())
            depth += 1
        elif match.group(0) == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0 and current:
                result.append((*current, match.start()))
                current = None
    return result


def attribute(text, name):
    match = re.search(r"(?<![\w])" + name + r'\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        libraries = children(text, 0, len(text))
        if not libraries:
            sys.exit(f"eco-cones: {path}: no library group")
        for kind, name, start, end in children(text, libraries[0][2], libraries[0][3]):
            if kind != "cell":
                continue
            cell = {"pins": {}, "functions": {}, "state": False}
            for group, pin, pin_start, pin_end in children(text, start, end):
                if group in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory"):
                    cell["state"] = True
                elif group in ("pin", "bus"):
                    body = text[pin_start:pin_end]
                    inner = children(text, pin_start, pin_end)
                    own = body
                    for _, _, inner_start, inner_end in reversed(inner):
                        own = own[:inner_start - pin_start] + own[inner_end - pin_start:]
                    direction = attribute(own, "direction")
                    if direction is None:
                        sys.exit(f"eco-cones: {path}: {name}/{pin} has no direction")
                    cell["pins"][pin] = direction
                    function = attribute(own, "function")
                    if group == "bus":
                        cell["state"] = True
                    if function is not None and direction == "output":
                        cell["functions"][pin] = function
            if "clock_gating_integrated_cell" in text[start:end]:
                cell["state"] = True
            cells[name] = cell
    return cells


def pin_direction(cell, pin):
    return cell["pins"].get(pin, cell["pins"].get(pin.split("[")[0]))


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if expression.strip() in ("0", "1"):
        constant = MASK if expression.strip() == "1" else 0
        return lambda v: constant
    code = compile(f"({expression}) & {MASK}", "<function>", "eval")
    return lambda v: eval(code, {}, {"v": v})


# Structural Verilog as the synthesis writes it: ports, wires and cell instances
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    statements = re.split(r";\s*\n", body)
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            if kind == "wire":
                continue
            for name in declaration.group(5).split(","):
                name = clean(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        if statement.startswith("assign"):
            sys.exit(f"eco-cones: {path}: an assign is not read: {statement[:80]}")
        instance = re.match(r"^(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"eco-cones: {path}: unread statement: {statement[:120]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", instance.group(3)):
            connection = pin.group(2).strip()
            if connection.startswith("{"):
                bits = [clean(bit) for bit in connection[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
            elif connection:
                pins[pin.group(1)] = clean(connection)
        instances[clean(instance.group(2))] = (instance.group(1), pins)
    if not instances:
        sys.exit(f"eco-cones: {path}: no cell instances")
    return ports, instances


class Design:
    def __init__(self, path, library):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
            else:
                self.loads[name].append(("port", name, None))
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                sys.exit(f"eco-cones: {path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                direction = pin_direction(cell, pin)
                if direction is None:
                    sys.exit(f"eco-cones: {path}: {master} has no pin {pin}")
                if net in ("1'b0", "1'b1"):
                    continue
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco-cones: {path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append(("cell", name, pin))

    def is_state(self, name):
        return self.library[self.instances[name][0]]["state"]

    # Leaf of a cone: a port, a register, macro or clock gate output, named alike in both netlists
    def leaf_key(self, net):
        if net in ("1'b0", "1'b1"):
            return None
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        kind, name, pin = driver
        if kind == "port":
            return ("port", name)
        if self.is_state(name):
            return ("state", name, pin)
        return None

    # Values of every net by random words at the leaves, the same word for the same leaf in both designs
    def evaluate(self, nets):
        values = {}
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net in ("1'b0", "1'b1"):
                values[net] = MASK if net == "1'b1" else 0
                stack.pop()
                continue
            key = self.leaf_key(net)
            if key is not None:
                values[net] = random.Random(repr(key)).getrandbits(WIDTH)
                stack.pop()
                continue
            _, name, pin = self.driver[net]
            master, pins = self.instances[name]
            cell = self.library[master]
            inputs = [net for p, net in pins.items() if pin_direction(cell, p) == "input"]
            missing = [n for n in inputs if n not in values]
            if missing:
                stack.extend(missing)
                continue
            function = cell["functions"].get(pin)
            if function is None:
                sys.exit(f"eco-cones: {self.path}: {master}/{pin} has no function")
            values[net] = compile_cached(function)({p: values[n] for p, n in pins.items()
                                                     if pin_direction(cell, p) == "input"})
            stack.pop()
        return values

    # Combinational cells between a net and its leaves
    def cone(self, net, cells, leaves):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.leaf_key(net)
            if net in ("1'b0", "1'b1"):
                continue
            if key is not None:
                leaves.add(net)
                continue
            _, name, _ = self.driver[net]
            cells.add(name)
            master, pins = self.instances[name]
            cell = self.library[master]
            stack.extend(n for p, n in pins.items() if pin_direction(cell, p) == "input")


compiled = {}


def compile_cached(function):
    if function not in compiled:
        compiled[function] = compile_function(function)
    return compiled[function]


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the routed database was synthesized from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="points that a proof found to differ, and registers unpaired")
    parser.add_argument("--out", required=True, help="Tcl list of the cones, for the ECO stage")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    print(f"eco-cones: {len(library)} Liberty cells")
    old = Design(args.old, library)
    new = Design(args.new, library)
    print(f"eco-cones: {args.old}: {len(old.instances)} cells; {args.new}: {len(new.instances)} cells")

    # Compare points: every input pin of a register, macro or clock gate, and every output port
    def points(design):
        result = {}
        for name, (master, pins) in design.instances.items():
            if not design.is_state(name):
                continue
            cell = library[master]
            for pin, net in pins.items():
                if pin_direction(cell, pin) == "input":
                    result[(name, pin)] = net
        for name, direction in design.ports.items():
            if direction == "output":
                result[("port", name)] = name
        return result

    old_points = points(old)
    new_points = points(new)
    old_values = old.evaluate(set(old_points.values()))
    new_values = new.evaluate(set(new_points.values()))

    # A point differs if its value differs on any of the random words; points of new cells have no partner
    changed = []
    added = sorted({name for (name, pin) in new_points if name != "port" and name not in old.instances})
    removed = sorted({name for (name, pin) in old_points if name != "port" and name not in new.instances})
    for point, net in sorted(new_points.items()):
        if point[0] in added:
            continue
        if point not in old_points:
            sys.exit(f"eco-cones: {point[0]}/{point[1]} is new on a kept cell")
        if new_values[net] != old_values[old_points[point]]:
            changed.append(point)

    # Random words miss rare conditions (a decoded address), so the proof's list joins them. The proof decides every
    # point, those that rest on a new register included, so each point that differs on random words must be in it
    proved = set()
    unpaired = set()
    with open(args.points) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "differs":
                name, pin = words[1].rsplit(":", 1)
                proved.add((name, {"data": "D"}.get(pin, pin)))
            elif words[0] == "unpaired" and words[1] == "candidate":
                unpaired.add(words[2])
            else:
                sys.exit(f"eco-cones: unread line in {args.points}: {line.strip()}")
    if unpaired != set(added):
        sys.exit(f"eco-cones: the proof leaves {sorted(unpaired)} unpaired, this script finds {added} new")
    for point in sorted(proved):
        if point not in new_points:
            sys.exit(f"eco-cones: the proof names {point}, which the patched netlist lacks")
    new_leaves = {("state", name, "QN") for name in added}
    resting_here = []
    for point in changed:
        cells = set()
        leaves = set()
        new.cone(new_points[point], cells, leaves)
        if any(new.leaf_key(net) in new_leaves for net in leaves):
            resting_here.append(point)
        if point not in proved:
            sys.exit(f"eco-cones: {point} differs on random words, but the proof does not list it")
    changed = sorted(set(changed) | proved)
    print(f"eco-cones: {len(proved)} points differ by the proof, {len(resting_here)} rest on new registers")
    print(f"eco-cones: {len(added)} new state cells: {' '.join(added)}")
    print(f"eco-cones: {len(removed)} state cells without a partner: {' '.join(removed[:10])}")
    print(f"eco-cones: {len(changed)} changed points: {' '.join(f'{n}/{p}' for n, p in changed)}")
    if removed:
        sys.exit("eco-cones: removed registers are not handled")
    for name, pin in changed:
        if name == "port" or not new.instances[name][0].startswith("DFF") or pin != "D":
            sys.exit(f"eco-cones: a change at {name}/{pin} is not a register's data input, which this stage handles")
    for name in added:
        if not new.instances[name][0].startswith("DFF"):
            sys.exit(f"eco-cones: new cell {name} is not a flop")

    # Cones of the changed and new registers' data inputs
    cells = set()
    leaves = set()
    ends = [(name, "D", new.instances[name][1]["D"]) for name, _ in changed]
    ends += [(name, "D", new.instances[name][1]["D"]) for name in added]
    for _, _, net in ends:
        new.cone(net, cells, leaves)
    print(f"eco-cones: {len(cells)} cells in the cones, {len(leaves)} leaves")

    # New registers' clocks and outputs, by the register of the old netlist that shares the clock net
    clock_partner = {}
    for name in added:
        clock = new.instances[name][1]["CLK"]
        partners = sorted(reg for reg, (master, pins) in old.instances.items()
                          if master.startswith("DFF") and pins.get("CLK") == clock)
        if not partners:
            sys.exit(f"eco-cones: no register of release 1.0 shares {name}'s clock net {clock}")
        clock_partner[name] = (clock, partners)

    # Net names of the database: leaves name a register or port, inner nets are new
    with open(args.out, "w") as out:
        out.write(f"# generated-by: flow/eco_cones.py from {args.new} against {args.old}\n")
        leaf_lines = []
        for net in sorted(leaves):
            key = new.leaf_key(net)
            if key[0] == "undriven":
                sys.exit(f"eco-cones: leaf net {net} has no driver")
            if key[0] == "port":
                leaf_lines.append(f"  {{{tcl(net)} port {tcl(key[1])} {{}}}}")
            else:
                leaf_lines.append(f"  {{{tcl(net)} instance {tcl(key[1])} {key[2]}}}")
        out.write("set eco_leaves {\n" + "\n".join(leaf_lines) + "\n}\n")
        cell_lines = []
        for name in sorted(cells):
            master, pins = new.instances[name]
            connections = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))
            cell_lines.append(f"  {{{tcl(name)} {master} {{{connections}}}}}")
        out.write("set eco_cells {\n" + "\n".join(cell_lines) + "\n}\n")
        end_lines = [f"  {{{tcl(name)} {pin} {tcl(net)}}}" for name, pin, net in ends if name not in added]
        out.write("set eco_changed {\n" + "\n".join(end_lines) + "\n}\n")
        register_lines = []
        for name in added:
            master, pins = new.instances[name]
            clock, partners = clock_partner[name]
            register_lines.append(f"  {{{tcl(name)} {master} {tcl(pins['D'])} {tcl(pins.get('QN', ''))} "
                                  f"{tcl(clock)} {{{' '.join(tcl(p) for p in partners)}}}}}")
        out.write("set eco_registers {\n" + "\n".join(register_lines) + "\n}\n")
    print(f"eco-cones: wrote {args.out}")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
