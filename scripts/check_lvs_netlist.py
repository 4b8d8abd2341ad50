# LVS netlist against the routed block

import argparse
import collections
import pathlib
import re
import sys
import time

PREFIX = "lvs-netlist-check:"
SHOWN = 10
SUPPLY_USES = ("POWER", "GROUND")
PHYSICAL_CLASSES = {
    "CORE SPACER": "fill and decap",
    "CORE WELLTAP": "tap",
}


class ParseError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--cell-lef", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--gds", type=pathlib.Path)
    parser.add_argument("--module", default="naiad_rx")
    return parser.parse_args()


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def listed(items):
    items = sorted(items)
    return " ".join(items[:SHOWN]) + (f" ... ({len(items)} in all)" if len(items) > SHOWN else "")


def kind_of(cell_class):
    if cell_class in PHYSICAL_CLASSES:
        return PHYSICAL_CLASSES[cell_class]
    if cell_class.startswith("ENDCAP"):
        return "end cap"
    if cell_class == "BLOCK":
        return "macro"
    return "logic"


# Masters of the cell libraries: class and pins with their use
def read_masters(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "SIGNAL"
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and macro is masters.get(words[1]):
                    macro = None
    return masters


def def_name(text):
    return text.replace("\\", "")


# Layout connections from the DEF: components, pins, and the member list of every net and special net.
# Routing and properties are skipped, but every line must be one the reader knows
def read_layout(path):
    layout = {"components": {}, "statuses": collections.Counter(), "ports": {}, "nets": {}, "wildcards": {},
              "lines": 0}
    member = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
    section = None
    statement = ""
    net = None
    members_open = False
    declared = {}
    found = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if statement or members_open:
                    raise ParseError(f"line {number}: {section} ends inside a statement")
                if found[section] != declared[section]:
                    raise ParseError(f"line {number}: {found[section]} statements in {section}, "
                                     f"whose header gives {declared[section]}")
                section = None
                net = None
                continue
            if words[0] == "-":
                found[section] += 1
            layout["lines"] += 1

            if section in ("COMPONENTS", "PINS"):
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                if section == "COMPONENTS":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\b", text, re.S)
                    if not match:
                        raise ParseError(f"line {number}: component {text.strip()[:100]}")
                    name = def_name(match.group(1))
                    if name in layout["components"]:
                        raise ParseError(f"line {number}: component {name} given twice")
                    layout["components"][name] = match.group(2)
                    layout["statuses"][match.group(3)] += 1
                else:
                    match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                    if not match or not direction:
                        raise ParseError(f"line {number}: pin {text.strip()[:100]}")
                    use = re.search(r"\+\s+USE\s+(\w+)", text)
                    layout["ports"][def_name(match.group(1))] = {
                        "net": def_name(match.group(2)),
                        "direction": direction.group(1),
                        "use": use.group(1) if use else "SIGNAL",
                    }
                continue

            # Nets: a name and its members, then routing and properties up to the semicolon
            text = line
            if words[0] == "-":
                if members_open or net is not None:
                    raise ParseError(f"line {number}: net {words[1]} starts before the last one ended")
                net = def_name(words[1])
                if net in layout["nets"]:
                    raise ParseError(f"line {number}: net {net} given twice")
                layout["nets"][net] = []
                members_open = True
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            elif net is None:
                raise ParseError(f"line {number}: {line.strip()[:100]}")
            elif members_open and words[0] != "(" and words[0] != "+" and words[0] != ";":
                raise ParseError(f"line {number}: {line.strip()[:100]}")
            elif not members_open and words[0] not in ("+", "NEW", ";"):
                raise ParseError(f"line {number}: {line.strip()[:100]}")
            if members_open:
                head, plus, rest = text.partition("+")
                head_text, semicolon, _ = head.partition(";")
                parsed = member.findall(head_text)
                if member.sub("", head_text).strip():
                    raise ParseError(f"line {number}: net {net} members {head_text.strip()[:100]}")
                for first, second in parsed:
                    if first == "*":
                        layout["wildcards"].setdefault(net, []).append(def_name(second))
                    else:
                        layout["nets"][net].append((def_name(first), def_name(second)))
                if plus or semicolon:
                    members_open = False
            if line.rstrip().endswith(";"):
                net = None
    if section is not None:
        raise ParseError(f"{path} ends inside {section}")
    for name in ("components", "ports", "nets"):
        if not layout[name]:
            raise ParseError(f"no {name} in {path}")
    return layout


# Tokens of the netlist; an escaped name runs up to white space, and any character outside the grammar is kept to fail on
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\s*-?\d+\s*(?::\s*-?\d+\s*)?\]|[(),;.{}]|\S")


class NetlistReader:
    def __init__(self, path):
        self.tokens = TOKEN.findall(path.read_text())
        self.position = 0
        self.ranges = {}

    def take(self):
        if self.position >= len(self.tokens):
            raise ParseError("netlist ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise ParseError(f"'{token}' expected, '{found}' found near token {self.position}")

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            raise ParseError(f"name expected, '{token}' found near token {self.position}")
        return token

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        step = -1 if bounds[0] >= bounds[1] else 1
        return [f"{name}[{index}]" for index in range(bounds[0], bounds[1] + step, step)]

    # A net reference: a name, a bit of a bus, a whole bus or a concatenation, as bits from the left
    def expression(self):
        token = self.tokens[self.position]
        if token == "{":
            self.take()
            result = self.expression()
            while (token := self.take()) == ",":
                result += self.expression()
            if token != "}":
                raise ParseError(f"'}}' expected, '{token}' found near token {self.position}")
            return result
        name = self.name()
        if self.tokens[self.position].startswith("["):
            select = self.take()[1:-1].strip()
            if ":" in select:
                raise ParseError(f"part select {name}[{select}] near token {self.position}")
            return [f"{name}[{int(select)}]"]
        return self.bits(name, self.ranges.get(name))

    def declaration(self, kind, module):
        bounds = None
        if self.tokens[self.position].startswith("["):
            high, low = self.take()[1:-1].split(":")
            bounds = (int(high), int(low))
        names = [self.name()]
        while (token := self.take()) == ",":
            names.append(self.name())
        if token != ";":
            raise ParseError(f"';' expected after {kind} {names[-1]}, '{token}' found")
        for name in names:
            if name in self.ranges:
                raise ParseError(f"{name} declared twice")
            self.ranges[name] = bounds
            for bit in self.bits(name, bounds):
                if kind == "wire":
                    module["nets"].add(bit)
                else:
                    module["ports"][bit] = kind
                    module["port_declared"].add(name)

    def instance(self, master, module):
        name = self.name()
        if name in module["instances"]:
            raise ParseError(f"instance {name} given twice")
        module["instances"][name] = master
        self.expect("(")
        connections = []
        if self.tokens[self.position] == ")":
            self.take()
        else:
            while True:
                self.expect(".")
                pin = self.name()
                self.expect("(")
                bits = [] if self.tokens[self.position] == ")" else self.expression()
                self.expect(")")
                connections.append((pin, bits))
                token = self.take()
                if token == ")":
                    break
                if token != ",":
                    raise ParseError(f"',' or ')' expected in instance {name}, '{token}' found")
        self.expect(";")
        module["connections"][name] = connections

    def read(self, module_name):
        module = {"ports": {}, "port_list": [], "port_declared": set(), "nets": set(), "instances": {}, "connections": {}}
        self.expect("module")
        found = self.name()
        if found != module_name:
            raise ParseError(f"module {found}, not {module_name}")
        self.expect("(")
        module["port_list"].append(self.name())
        while (token := self.take()) == ",":
            module["port_list"].append(self.name())
        if token != ")":
            raise ParseError(f"')' expected after the port list, '{token}' found")
        self.expect(";")
        while (token := self.take()) != "endmodule":
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token, module)
            elif token in ("assign", "module", "supply0", "supply1", "reg", "tri"):
                raise ParseError(f"statement '{token}' near token {self.position}, which this reader does not take")
            else:
                self.position -= 1
                self.instance(self.name(), module)
        if self.position != len(self.tokens):
            raise ParseError(f"text after endmodule: {' '.join(self.tokens[self.position:self.position + 5])}")
        return module


# Bits of a master pin as the netlist orders them: a scalar pin, or a bus from its highest index
def pin_bits(master, pin):
    if pin in master["pins"]:
        return [pin]
    indexes = sorted((int(name[len(pin) + 1:-1]) for name in master["pins"]
                      if name.startswith(pin + "[") and name.endswith("]")), reverse=True)
    return [f"{pin}[{index}]" for index in indexes]


class Verdict:
    def __init__(self):
        self.failures = []

    def judge(self, name, ok, detail=""):
        say(f"{name} {'PASS' if ok else 'FAIL'}{': ' + detail if detail else ''}")
        if not ok:
            self.failures.append(name)


def main():
    arguments = parse_arguments()
    start = time.time()
    verdict = Verdict()
    inputs = [arguments.netlist, arguments.def_file, *arguments.cell_lef] + ([arguments.gds] if arguments.gds else [])
    missing = [str(path) for path in inputs if not path.is_file() or path.stat().st_size == 0]
    if missing or not arguments.cell_lef:
        say(f"missing or empty: {' '.join(missing) or 'no cell LEF given'}")
        say("FAIL: inputs missing")
        sys.exit(1)

    # Read the libraries, the layout and the netlist
    masters = read_masters(arguments.cell_lef)
    say(f"{len(masters)} masters in {len(arguments.cell_lef)} cell LEF files")
    say(f"reading {arguments.def_file}")
    layout = read_layout(arguments.def_file)
    say(f"{len(layout['components'])} components, {len(layout['ports'])} pins, {len(layout['nets'])} nets "
        f"with members, {layout['lines']} lines of those sections read, {time.time() - start:.0f} s")
    say(f"reading {arguments.netlist}")
    reader = NetlistReader(arguments.netlist)
    say(f"{len(reader.tokens)} tokens")
    netlist = reader.read(arguments.module)
    del reader
    say(f"{len(netlist['instances'])} instances, {len(netlist['ports'])} port bits, {len(netlist['nets'])} wires, "
        f"{time.time() - start:.0f} s")

    # Masters known to the libraries
    used = set(layout["components"].values()) | set(netlist["instances"].values())
    unknown = used - set(masters)
    verdict.judge("masters_known", not unknown, f"{len(used)} masters used" + (f", without a LEF: {listed(unknown)}"
                                                                              if unknown else ""))
    if unknown:
        say(f"FAIL: {len(unknown)} masters without a LEF, {time.time() - start:.0f} s")
        sys.exit(1)

    # Instances: the same names and masters
    layout_names = set(layout["components"])
    netlist_names = set(netlist["instances"])
    only_layout = layout_names - netlist_names
    only_netlist = netlist_names - layout_names
    other_master = [f"{name} ({netlist['instances'][name]}, layout {layout['components'][name]})"
                    for name in layout_names & netlist_names if netlist["instances"][name] != layout["components"][name]]
    for text, items in (("in the layout only", only_layout), ("in the netlist only", only_netlist),
                        ("with another master", other_master)):
        if items:
            say(f"instances {text}: {listed(items)}")
    statuses = " ".join(f"{count} {status}" for status, count in sorted(layout["statuses"].items()))
    unplaced = layout["statuses"].get("UNPLACED", 0)
    verdict.judge("instances", not (only_layout or only_netlist or other_master or unplaced),
                  f"{len(layout_names)} in the layout ({statuses}), {len(netlist_names)} in the netlist, "
                  f"{len(only_layout)} missing, {len(only_netlist)} extra, {len(other_master)} with another master")

    # Physical-only cells by library class; the netlist must carry them as the layout does
    kinds = collections.defaultdict(lambda: [0, 0])
    for name, master in layout["components"].items():
        kinds[(masters[master]["class"], kind_of(masters[master]["class"]))][0] += 1
    for name, master in netlist["instances"].items():
        kinds[(masters[master]["class"], kind_of(masters[master]["class"]))][1] += 1
    for (cell_class, kind), (in_layout, in_netlist) in sorted(kinds.items()):
        say(f"class {cell_class} ({kind}): {in_layout} in the layout, {in_netlist} in the netlist")
    say("fill, decap, tap and end cap cells are placed in the stream, so the LVS netlist must hold each of them")
    physical = {key: counts for key, counts in kinds.items() if key[1] not in ("logic", "macro")}
    verdict.judge("physical_only", all(a == b for a, b in physical.values()) and physical,
                  ", ".join(f"{kind} {counts[1]} of {counts[0]}" for (cell_class, kind), counts in sorted(physical.items()))
                  or "none in either")

    # Layout connections by instance pin, the special nets' wildcards expanded over every component with that pin
    layout_pins = {}
    conflicts = []
    for net, members in layout["nets"].items():
        for instance, pin in members:
            key = (instance, pin) if instance != "PIN" else ("PIN", pin)
            if key in layout_pins and layout_pins[key] != net:
                conflicts.append(f"{instance}/{pin}")
            layout_pins[key] = net
    for net, pins in layout["wildcards"].items():
        for pin in pins:
            for instance, master in layout["components"].items():
                if pin in masters[master]["pins"]:
                    key = (instance, pin)
                    if key in layout_pins and layout_pins[key] != net:
                        conflicts.append(f"{instance}/{pin}")
                    layout_pins[key] = net
    if conflicts:
        say(f"layout pins on two nets: {listed(conflicts)}")
    wildcard_text = " ".join(f"{net}(* {' '.join(pins)})" for net, pins in layout["wildcards"].items())
    say(f"{len(layout_pins)} layout pin connections, special wildcards {wildcard_text or 'none'}")

    # Netlist connections by instance pin, buses split by the master's pin indexes
    netlist_pins = {}
    unknown_pins = []
    declared = netlist["nets"] | set(netlist["ports"])
    undeclared = set()
    for instance, connections in netlist["connections"].items():
        master = masters[netlist["instances"][instance]]
        for pin, bits in connections:
            names = pin_bits(master, pin)
            if not names or (bits and len(bits) != len(names)):
                unknown_pins.append(f"{instance}/{pin}({len(bits)} bits, master {len(names)})")
                continue
            for name, net in zip(names, bits):
                if (instance, name) in netlist_pins:
                    unknown_pins.append(f"{instance}/{name} twice")
                netlist_pins[(instance, name)] = net
                if net not in declared:
                    undeclared.add(net)
    for port in netlist["ports"]:
        netlist_pins[("PIN", port)] = port
    verdict.judge("netlist_pins", not unknown_pins and not undeclared and not conflicts,
                  f"{len(netlist_pins)} connections" + (f", pins the master lacks or with another width: "
                                                        f"{listed(unknown_pins)}" if unknown_pins else "")
                  + (f", nets never declared: {listed(undeclared)}" if undeclared else "")
                  + (f", layout pins on two nets: {len(conflicts)}" if conflicts else ""))

    # Port list, directions, supply use and the net of each port
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    port_problems = []
    listed_ports = set(netlist["port_list"])
    declared_ports = netlist["port_declared"]
    if listed_ports != declared_ports:
        port_problems.append(f"port list and declarations differ: {listed(listed_ports ^ declared_ports)}")
    for port in sorted(set(layout["ports"]) | set(netlist["ports"])):
        routed = layout["ports"].get(port)
        kind = netlist["ports"].get(port)
        if routed is None:
            port_problems.append(f"{port} in the netlist only")
        elif kind is None:
            port_problems.append(f"{port} in the layout only")
        else:
            if directions[kind] != routed["direction"]:
                port_problems.append(f"{port} {directions[kind]}, layout {routed['direction']}")
            if routed["net"] != port:
                port_problems.append(f"{port} on layout net {routed['net']}")
    for text in port_problems[:SHOWN]:
        say(f"port {text}")
    verdict.judge("ports", not port_problems, f"{len(layout['ports'])} in the layout, {len(netlist['ports'])} port bits "
                  f"in the netlist, {len(port_problems)} problems")
    supplies = {port: routed["use"] for port, routed in layout["ports"].items() if routed["use"] in SUPPLY_USES}
    supply_text = " ".join(f"{port}({use}, {netlist['ports'].get(port, 'missing')})" for port, use in sorted(supplies.items()))
    verdict.judge("supply_ports", sorted(supplies.values()) == ["GROUND", "POWER"]
                  and all(netlist["ports"].get(port) == "inout" for port in supplies), supply_text or "none in the layout")

    # Net of every instance pin by name, signal and supply pins counted apart
    counts = collections.Counter()
    differences = []
    for key in set(layout_pins) | set(netlist_pins):
        instance, pin = key
        if instance == "PIN":
            group = "port"
        else:
            master = layout["components"].get(instance) or netlist["instances"].get(instance)
            group = "supply" if masters[master]["pins"].get(pin) in SUPPLY_USES else "signal"
        counts[group] += 1
        routed = layout_pins.get(key)
        connected = netlist_pins.get(key)
        if routed != connected:
            counts[group + " differ"] += 1
            label = f"port {pin}" if instance == "PIN" else f"pin {instance}/{pin}"
            differences.append(f"{label} on {connected or 'nothing'}, layout {routed or 'nothing'}")
    for text in sorted(differences)[:SHOWN]:
        say(text)
    for group in ("signal", "supply", "port"):
        verdict.judge(f"{group}_pin_nets", counts[group] > 0 and counts[group + " differ"] == 0,
                      f"{counts[group]} pins, {counts[group + ' differ']} on another net or on none")

    # Connectivity: each net as the set of pins on it, so that a net renamed or a pair of pins swapped shows
    def groups(pins):
        members = collections.defaultdict(set)
        for key, net in pins.items():
            members[net].add(key)
        return {net: frozenset(keys) for net, keys in members.items()}

    layout_groups = groups(layout_pins)
    netlist_groups = groups(netlist_pins)
    layout_sets = collections.Counter(layout_groups.values())
    netlist_sets = collections.Counter(netlist_groups.values())
    unmatched_layout = [net for net, keys in layout_groups.items() if netlist_sets[keys] != layout_sets[keys]]
    unmatched_netlist = [net for net, keys in netlist_groups.items() if layout_sets[keys] != netlist_sets[keys]]
    if unmatched_layout or unmatched_netlist:
        say(f"layout nets without an equal netlist net: {listed(unmatched_layout)}")
        say(f"netlist nets without an equal layout net: {listed(unmatched_netlist)}")
    empty_layout = [net for net, members in layout["nets"].items() if not members and net not in layout["wildcards"]]
    unused_wires = netlist["nets"] - set(netlist_pins.values())
    say(f"nets without a pin, not compared: {len(empty_layout)} in the layout, {len(unused_wires)} wires in the netlist")
    verdict.judge("connectivity", not unmatched_layout and not unmatched_netlist,
                  f"{len(layout_groups)} layout nets, {len(netlist_groups)} netlist nets, "
                  f"{len(unmatched_layout)} and {len(unmatched_netlist)} without an equal pin set")

    # Stream file: instances by master in the top cell, which carry no names
    if arguments.gds:
        import klayout.db as kdb

        say(f"reading {arguments.gds}")
        stream = kdb.Layout()
        stream.read(str(arguments.gds))
        top = stream.cell(arguments.module)
        if top is None:
            say(f"FAIL: no cell {arguments.module} in {arguments.gds}")
            sys.exit(1)
        placed = collections.Counter()
        strangers = set()
        for instance in top.each_inst():
            cell_name = stream.cell(instance.cell_index).name
            if cell_name in masters:
                placed[cell_name] += instance.size() if instance.is_regular_array() else 1
            elif not cell_name.startswith("VIA_"):
                strangers.add(cell_name)
        by_master = collections.Counter(netlist["instances"].values())
        other = [f"{master} {by_master[master]}, stream {placed[master]}" for master in set(placed) | set(by_master)
                 if placed[master] != by_master[master]]
        for text in sorted(other)[:SHOWN]:
            say(f"master {text}")
        if strangers:
            say(f"cells in the stream that are neither a master nor a via: {listed(strangers)}")
        verdict.judge("stream_masters", not other and not strangers,
                      f"{sum(placed.values())} cell placements of {len(placed)} masters in the stream, "
                      f"{len(other)} masters with another count, {len(strangers)} other cells")
    else:
        say("stream file not given, so instance counts by master are not compared with it")

    elapsed = time.time() - start
    if verdict.failures:
        say(f"FAIL: {len(verdict.failures)} checks failed ({' '.join(verdict.failures)}), {elapsed:.0f} s")
        sys.exit(1)
    say(f"PASS: {len(netlist_names)} instances, {counts['signal']} signal and {counts['supply']} supply pins, "
        f"{len(layout['ports'])} ports and {len(layout_groups)} nets agree with the routed block, {elapsed:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError, UnicodeDecodeError, IndexError, ValueError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
