# Liberty model against the routed block's own timing

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

PREFIX = "liberty-view-check:"
SCRIPT = pathlib.Path(__file__).resolve().with_name("check_liberty_view.tcl")
ABSOLUTE_PS = 2.0
RELATIVE = 0.01

# Figures that each timing type of the model stands for
CHECK_TYPES = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold", "removal_rising": "hold"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class ParseError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=pathlib.Path, required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode-sdc", type=pathlib.Path, required=True)
    parser.add_argument("--database", type=pathlib.Path, required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--layout-command", required=True)
    parser.add_argument("--timer-command", required=True)
    parser.add_argument("--slew", type=float, required=True)
    parser.add_argument("--load", type=float, required=True)
    parser.add_argument("--threads", default="1")
    parser.add_argument("--cell", default="naiad_rx")
    return parser.parse_args()


def say(text):
    print(f"{PREFIX} {text}", flush=True)


# Liberty text as nested groups: (name, arguments, attributes, children)
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes, children = {}, []
        while True:
            if position >= len(tokens):
                raise ParseError(f"group {name} is not closed")
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, arguments, attributes, children)
            key = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                    if tokens[position] in "{}":
                        raise ParseError(f"attribute {key} has no semicolon")
                position += 1
                attributes[key] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(key, values))
                elif tokens[position] == ";":
                    position += 1
                    attributes.setdefault(key, []).append(values)
                else:
                    attributes.setdefault(key, []).append(values)
            else:
                raise ParseError(f"unexpected {tokens[position]} after {key}")

    if tokens[:2] != ["library", "("]:
        raise ParseError("no library group at the start")
    position = 2
    arguments = []
    while tokens[position] != ")":
        arguments.append(tokens[position].strip('"'))
        position += 1
    position += 2
    library = group("library", arguments)
    return library


def children(node, name):
    return [child for child in node[3] if child[0] == name]


def numbers(text):
    return [float(value) for value in text.split(",")]


# Pins, arcs and table ranges of the model's cell
def read_model(path, cell_name):
    library = parse_liberty(path.read_text())
    load_unit = library[2].get("capacitive_load_unit", [[]])[0]
    units = (library[2].get("time_unit"), "".join(load_unit))
    templates = {}
    for template in children(library, "lu_table_template"):
        variables = [template[2].get(f"variable_{index}") for index in (1, 2, 3)]
        indices = [numbers(template[2][f"index_{index}"][0][0]) if f"index_{index}" in template[2] else None
                   for index in (1, 2, 3)]
        templates[template[1][0]] = [(variable, index) for variable, index in zip(variables, indices) if variable]
    bus_types = {}
    for bus_type in children(library, "type"):
        bus_types[bus_type[1][0]] = (int(bus_type[2]["bit_from"]), int(bus_type[2]["bit_to"]))
    cells = [cell for cell in children(library, "cell") if cell[1][0] == cell_name]
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells named {cell_name}")
    cell = cells[0]
    pins, buses, arcs = {}, {}, []

    def read_pin(pin, bus=None):
        name = pin[1][0]
        direction = pin[2].get("direction") or (bus and bus[2].get("direction"))
        pins[name] = "clock" if pin[2].get("clock") == "true" else direction
        for timing in children(pin, "timing"):
            tables = {child[0]: child for child in timing[3]}
            arcs.append({"pin": name, "related": timing[2].get("related_pin"), "type": timing[2].get("timing_type"),
                         "early": "sdf_cond" in timing[2], "tables": tables})

    for pin in children(cell, "pin"):
        read_pin(pin)
    for bus in children(cell, "bus"):
        bus_type = bus[2].get("bus_type")
        if bus_type not in bus_types:
            raise ParseError(f"bus {bus[1][0]} of unknown type {bus_type}")
        buses[bus[1][0]] = (bus_types[bus_type], bus[2].get("direction"))
        for pin in children(bus, "pin"):
            read_pin(pin, bus)
    return {"library": library[1][0], "units": units, "templates": templates, "pins": pins, "buses": buses, "arcs": arcs}


# The figures that the model states, with the tables that give them
def expected_figures(model):
    expected, clock_arcs, unsupported = {}, [], []
    for arc in model["arcs"]:
        pin, related, kind = arc["pin"], arc["related"], arc["type"]
        if kind in CHECK_TYPES:
            for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                if table in arc["tables"]:
                    expected.setdefault((pin, related, CHECK_TYPES[kind], edge), []).append(arc["tables"][table])
        elif kind == "rising_edge":
            for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                if table in arc["tables"]:
                    for side in ("clock_to_output_max", "clock_to_output_min"):
                        expected.setdefault((pin, related, side, edge), []).append(arc["tables"][table])
        elif kind in CLOCK_TYPES and model["pins"].get(pin) == "clock":
            clock_arcs.append(f"{pin} {kind}")
        else:
            unsupported.append(f"{pin} {kind} from {related}")
    return expected, clock_arcs, unsupported


# Conditions inside every table's range, so no figure is extrapolated
def out_of_range(model, tables, slew, load):
    problems = set()
    for table in tables:
        template = model["templates"].get(table[1][0]) if table[1] else None
        if template is None:
            if table[1] and table[1][0] == "scalar":
                continue
            problems.add(f"table template {table[1]} unknown")
            continue
        for variable, index in template:
            value = load if "capacitance" in variable else slew
            if index is None or not index[0] <= value <= index[-1]:
                problems.add(f"{variable} {value} outside {index and (index[0], index[-1])}")
    return sorted(problems)


def write_wrapper(model, cell_name, path):
    ports, declarations, connections = [], [], []
    in_bus = set()
    for bus, ((bit_from, bit_to), direction) in sorted(model["buses"].items()):
        ports.append(bus)
        declarations.append(f"  {direction} [{bit_from}:{bit_to}] {bus};")
        connections.append(f"    .{bus}({bus})")
        in_bus.update(f"{bus}[{bit}]" for bit in range(min(bit_from, bit_to), max(bit_from, bit_to) + 1))
    for pin, direction in sorted(model["pins"].items()):
        if pin in in_bus:
            continue
        ports.append(pin)
        declarations.append(f"  {'input' if direction == 'clock' else direction} {pin};")
        connections.append(f"    .{pin}({pin})")
    text = (f"module naiad_rx_model_wrapper ({', '.join(ports)});\n" + "\n".join(declarations) + "\n"
            f"  {cell_name} u_model (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
    path.write_text(text)


# One timing session; its table of figures, or None when it did not finish
def run_session(side, command, arguments, environment, work):
    table = work / f"{side}.tsv"
    log = work / f"{side}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, **environment, VIEW_CHECK_SIDE=side, VIEW_CHECK_OUT=str(table),
                       VIEW_CHECK_SLEW=str(arguments.slew), VIEW_CHECK_LOAD=str(arguments.load),
                       VIEW_CHECK_MODE_SDC=str(arguments.mode_sdc.resolve()))
    started = time.time()
    with open(log, "w") as handle:
        session = subprocess.Popen(shlex.split(command) + [str(SCRIPT)], env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in session.stdout:
            handle.write(line)
            if line.startswith(PREFIX) or re.match(r"(Error|\[ERROR)", line):
                print(line, end="", flush=True)
        status = session.wait()
    if status != 0 or not table.is_file() or table.read_text().splitlines()[-1:] != ["done"]:
        say(f"{side} session failed (exit {status}), see {log}")
        return None
    say(f"{side} session took {time.time() - started:.0f} s")
    ports, figures, untimed = {}, {}, {}
    for line in table.read_text().splitlines()[:-1]:
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] == "figure" and len(fields) == 7:
            figures[tuple(fields[1:5])] = (float(fields[5]), fields[6])
        elif fields[0] == "untimed" and len(fields) == 3:
            untimed[fields[1]] = fields[2]
        else:
            say(f"unparsed line in {table}: {line}")
            return None
    return ports, figures, untimed


def main():
    arguments = parse_arguments()
    started = time.time()
    view = arguments.model.stem
    arguments.work.mkdir(parents=True, exist_ok=True)
    missing = [str(path) for path in (arguments.model, arguments.mode_sdc, arguments.database) if not path.is_file()]
    if arguments.spef and not pathlib.Path(arguments.spef).is_file():
        missing.append(arguments.spef)
    if missing:
        say(f"{view} FAIL: missing {' '.join(missing)}")
        sys.exit(1)

    # Read the model and check that the conditions lie inside its tables
    try:
        model = read_model(arguments.model, arguments.cell)
    except (ParseError, IndexError, KeyError, ValueError) as error:
        say(f"{view} FAIL: the model could not be read: {error}")
        sys.exit(1)
    say(f"{view}: library {model['library']}, cell {arguments.cell}, {len(model['pins'])} pins, {len(model['arcs'])} arcs; "
        f"corner {arguments.corner}, mode constraints {arguments.mode_sdc}")
    say(f"{view}: conditions: input transition {arguments.slew:g} ps at every input, clocks included, "
        f"output load {arguments.load:g} fF, no input or output delay")
    failures = []
    if model["units"] != ("1ps", "1fF"):
        failures.append(f"units {model['units']}, not 1ps and 1fF")
    expected, clock_arcs, unsupported = expected_figures(model)
    ranges = out_of_range(model, [table for tables in expected.values() for table in tables], arguments.slew, arguments.load)
    failures += [f"condition out of the model's range: {problem}" for problem in ranges]
    failures += [f"arc of a kind that this check does not judge: {text}" for text in unsupported]
    wrapper = arguments.work / "wrapper.v"
    write_wrapper(model, arguments.cell, wrapper)

    # Time the block and the model under the same conditions, each in its own session
    block = run_session("block", arguments.layout_command, arguments, {
        "NAIAD_BUILD": str(arguments.build.resolve()), "NAIAD_THREADS": arguments.threads,
        "VIEW_CHECK_CORNER": arguments.corner, "VIEW_CHECK_DATABASE": str(arguments.database.resolve()),
        "VIEW_CHECK_SPEF": str(pathlib.Path(arguments.spef).resolve()) if arguments.spef else ""}, arguments.work)
    abstract = run_session("model", arguments.timer_command, arguments, {
        "VIEW_CHECK_MODEL": str(arguments.model.resolve()), "VIEW_CHECK_WRAPPER": str(wrapper.resolve())}, arguments.work)
    if block is None or abstract is None:
        say(f"{view} FAIL: a timing session did not finish")
        sys.exit(1)
    block_ports, block_figures, block_untimed = block
    model_ports, model_figures, _ = abstract

    # The same ports in the same directions
    for name in sorted(set(block_ports) | set(model["pins"])):
        if name not in block_ports:
            failures.append(f"port {name}: in the model, not in the block")
        elif name not in model["pins"]:
            failures.append(f"port {name}: in the block, not in the model")
        elif block_ports[name] != model["pins"][name]:
            failures.append(f"port {name}: {model['pins'][name]} in the model, {block_ports[name]} in the block")

    # The model's timer reads what the model states, no more and no less
    if model_ports != model["pins"]:
        failures.append(f"the wrapper links {len(model_ports)} ports of the model's {len(model['pins'])} pins")
    for key in sorted(set(expected) ^ set(model_figures)):
        stated = "states" if key in expected else "does not state"
        failures.append(f"{' '.join(key)}: the model {stated} it, but its timing session {'missed' if key in expected else 'found'} it")

    # Ports with no figure in the model, and why
    described = {pin for pin, _, _, _ in expected}
    for name in sorted(set(model["pins"]) - described):
        reason = block_untimed.get(name)
        clock_note = [text.split()[1] for text in clock_arcs if text.split()[0] == name]
        if model["pins"][name] == "clock":
            say(f"{view}: port {name} is a clock: its model arcs ({', '.join(clock_note) or 'none'}) are not compared")
        elif reason in (None, "has no timed path"):
            failures.append(f"port {name}: no arc in the model, but in the block it {reason or 'has timed paths'}")
        else:
            say(f"{view}: port {name} has no arc in the model: in the block it {reason}")

    # Compare every figure within 2 ps or 1 % of the block's
    worst = {}
    compared = 0
    for key in sorted(set(block_figures) | set(expected)):
        kind = key[2]
        if key not in block_figures:
            value = f"{model_figures[key][0]:.2f} ps" if key in model_figures else "not read by its timer"
            failures.append(f"{' '.join(key)}: in the model only ({value})")
            continue
        if key not in model_figures:
            failures.append(f"{' '.join(key)}: in the block only ({block_figures[key][0]:.2f} ps, path at {block_figures[key][1]})")
            continue
        block_value, endpoint = block_figures[key]
        model_value = model_figures[key][0]
        difference = model_value - block_value
        compared += 1
        if abs(difference) > worst.get(kind, (0.0,))[0] or kind not in worst:
            worst[kind] = (abs(difference), key, block_value, model_value)
        if abs(difference) > ABSOLUTE_PS and abs(difference) > RELATIVE * abs(block_value):
            failures.append(f"{' '.join(key)}: model {model_value:.2f} ps, block {block_value:.2f} ps "
                            f"({difference:+.2f} ps) at {endpoint}")

    # Summary by kind, then every mismatch
    for kind in ("setup", "hold", "clock_to_output_max", "clock_to_output_min"):
        if kind in worst:
            size, key, block_value, model_value = worst[kind]
            say(f"{view}: worst {kind}: {size:.2f} ps at {key[0]} {key[3]} to {key[1]} "
                f"(block {block_value:.2f} ps, model {model_value:.2f} ps)")
    for text in failures:
        say(f"{view}: {text}")
    elapsed = time.time() - started
    if failures:
        say(f"{view} FAIL: {len(failures)} problems, {compared} figures compared, {elapsed:.0f} s")
        sys.exit(1)
    say(f"{view} PASS: {compared} figures within {ABSOLUTE_PS:g} ps or {RELATIVE:.0%} of the block's, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
