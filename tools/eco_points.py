#!/usr/bin/env python3
"""Points that differ between two syntheses

Made ECO 1's point list for release 1.1. Release 1.1.1 is laid out afresh, so make no longer runs this
script; it runs at commit 18ef32f (make eco-layout).
"""

# The checker's sweep leaves points undecided when it runs short of time (it has a wall-clock allowance of a few
# seconds that a loaded machine exhausts) and decides nothing beside a register without a partner, so it only starts
# the list. Each round then cuts the listed points in both netlists, gives each new register a partner, and asks for
# a whole proof; the list is complete when a round ends EQUIVALENT with every compare point compared.

import json
import re
import sys


def read_list(path):
    unpaired, points = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "unpaired":
                unpaired.append(words[1])
            elif words[0] == "differs":
                points.append(words[1])
            elif words[0] != "proved":
                sys.exit(f"eco-points: unread line in {path}: {line.strip()}")
    return unpaired, points


def write_list(path, unpaired, points, proved=None):
    with open(path, "w") as handle:
        handle.writelines(f"unpaired {name}\n" for name in unpaired)
        handle.writelines(f"differs {point}\n" for point in points)
        if proved:
            handle.write(f"proved {proved}\n")


def start(report_path, list_path):
    with open(report_path) as handle:
        report = json.load(handle)
    diagnosis = report.get("diagnosis")
    if report.get("verdict") == "EQUIVALENT":
        sys.exit("eco-points: the two netlists are equivalent, so the patch changes nothing")
    if not diagnosis:
        sys.exit(f"eco-points: the sweep gave no diagnosis: {report.get('why')}")
    unpaired = []
    for register in diagnosis.get("unmatched", []):
        if register.get("design") != "candidate":
            sys.exit(f"eco-points: release 1.0's register {register.get('register')} has no partner, "
                     "which the ECO does not handle")
        unpaired.append(register["register"])
    points = []
    for point in diagnosis.get("failing", []):
        if point["golden"] != point["candidate"]:
            sys.exit(f"eco-points: {point['golden']} pairs with {point['candidate']}")
        points.append(point["candidate"])
    write_list(list_path, sorted(unpaired), sorted(points))
    print(f"eco-points: the sweep names {len(unpaired)} unpaired registers and {len(points)} differing points "
          f"({diagnosis.get('undecided')} undecided, which the rounds decide)")


def escaped(name):
    return "\\" + name + " "


def cut(list_path, golden_path, candidate_path, out_dir):
    unpaired, points = read_list(list_path)
    registers = {}
    for point in points:
        name, pin = point.rsplit(":", 1)
        if pin != "data":
            sys.exit(f"eco-points: {point} is not a register's data point, which a cut cannot take")
        registers[name] = f"eco_cut_{len(registers)}"
    for path, role in ((golden_path, "golden"), (candidate_path, "candidate")):
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"^module naiad_rx\(", text, re.M)
        if not header or text.count("\nmodule ") + text.startswith("module ") != 1:
            sys.exit(f"eco-points: {path} is not one flat module naiad_rx")
        end = text.index(";", header.end()) + 1
        ports = list(registers.values())
        body = text[end:]
        for name, port in registers.items():
            pattern = re.compile(r"(\n  \w+ " + re.escape(escaped(name)) + r" \((?:[^;]*?))\.D\([^)]*\)")
            body, count = pattern.subn(lambda match: match.group(1) + f".D({port})", body)
            if count != 1 and not (role == "golden" and name in unpaired):
                sys.exit(f"eco-points: {path}: {count} registers named {name}")
        partners = ""
        if role == "golden":
            for index, name in enumerate(unpaired):
                if escaped(name) in text:
                    sys.exit(f"eco-points: {path} already has {name}")
                clock, cell = register_of(candidate_path, name)
                data = registers.get(name, f"eco_partner_{index}")
                partners += f"  wire eco_partner_{index} ;\n  {cell} {escaped(name)} (\n    .QN(eco_partner_{index} ),\n" \
                            f"    .CLK({clock}),\n    .D({data})\n  );\n"
        last = body.rindex("endmodule")
        declarations = "".join(f"  input {port};\n" for port in ports)
        text = text[:header.end()] + "".join(f"{port}, " for port in ports) + text[header.end():end] + "\n" + \
            declarations + body[:last] + partners + body[last:]
        with open(f"{out_dir}/{'release' if role == 'golden' else 'patched'}.v", "w") as handle:
            handle.write(text)
    print(f"eco-points: {len(registers)} points cut, {len(unpaired)} partners given")


def register_of(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\n  (\w+) " + re.escape(escaped(name)) + r" \(([^;]*)\);", text)
    if not match:
        sys.exit(f"eco-points: {path} has no register {name}")
    clock = re.search(r"\.CLK\(([^)]*)\)", match.group(2))
    if not match.group(1).startswith("DFF") or not clock:
        sys.exit(f"eco-points: {name} is a {match.group(1)}, not a flop with a clock pin")
    return clock.group(1).strip(), match.group(1)


def round_(report_path, status, list_path):
    with open(report_path) as handle:
        report = json.load(handle)
    unpaired, points = read_list(list_path)
    comparison = report.get("comparison") or {}
    compared = (comparison.get("compare_points_compared"), comparison.get("compare_points_comparable"))
    if status == 0:
        if report.get("verdict") != "EQUIVALENT" or not compared[0] or compared[0] != compared[1]:
            sys.exit(f"eco-points: exit 0 without a whole proof: {report.get('verdict')}, compared {compared}")
        write_list(list_path, unpaired, points,
                   f"{compared[0]} compare points equal with {len(points)} cut, by {report['tool']['version']}")
        print(f"eco-points: EQUIVALENT with {len(points)} points cut: every other of {compared[0]} points is equal")
        return 0
    if status != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"eco-points: the round ended without an answer (exit {status}): {report.get('why')}")
    found = []
    for difference in comparison.get("differences", []):
        if difference["golden"] != difference["candidate"]:
            sys.exit(f"eco-points: {difference['golden']} pairs with {difference['candidate']}")
        if difference["candidate"] in points:
            sys.exit(f"eco-points: {difference['candidate']} is cut, yet it differs")
        found.append(difference["candidate"])
    if not found:
        sys.exit("eco-points: the round differs, but names no point")
    write_list(list_path, unpaired, sorted(set(points) | set(found)))
    print(f"eco-points: the round found {len(found)} more differing points: {' '.join(found)}")
    return 10


def write(list_path, out_path, limit):
    with open(list_path) as handle:
        if not any(line.startswith("proved ") for line in handle):
            sys.exit("eco-points: the list was never proved complete")
    unpaired, points = read_list(list_path)
    points = [point for point in points if point.rsplit(":", 1)[0] not in unpaired]
    if len(points) >= limit:
        sys.exit(f"eco-points: {len(points)} differing points; raise the limit")
    with open(out_path, "w") as handle:
        handle.writelines(f"differs {point}\n" for point in points)
        handle.writelines(f"unpaired candidate {name}\n" for name in unpaired)
    print(f"eco-points: {len(points)} points differ, {len(unpaired)} registers unpaired, every other point equal")


if __name__ == "__main__":
    command, arguments = (sys.argv[1:2] or [""])[0], sys.argv[2:]
    if command == "start" and len(arguments) == 2:
        start(*arguments)
    elif command == "cut" and len(arguments) == 4:
        cut(*arguments)
    elif command == "round" and len(arguments) == 3:
        sys.exit(round_(arguments[0], int(arguments[1]), arguments[2]))
    elif command == "write" and len(arguments) == 3:
        write(arguments[0], arguments[1], int(arguments[2]))
    else:
        sys.exit("usage: eco_points.py start SWEEP.json LIST | cut LIST GOLDEN.v CANDIDATE.v DIR | "
                 "round REPORT.json EXIT LIST | write LIST OUT LIMIT")
