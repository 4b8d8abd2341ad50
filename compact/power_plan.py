#!/usr/bin/env python3
"""Expected power of release 1.4 from release 1.2's sign-off power, its wire and the kit's Liberty at TT"""

import argparse
import collections
import csv
import gzip
import json
import math
import os
import re
import sys
import tomllib

LIBRARIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLOP = re.compile(r"(S?DFF|SDF)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
PCLK_UNITS = ("u_apb.u_slave.", "u_core_reset_pclk_sync.", "u_apb_reset_sync.")

# One spare group
SPARE_GROUP = (
    ("TIELOx1_ASAP7_75t_R", 1),
    ("INVx2_ASAP7_75t_R", 2),
    ("NAND2x1_ASAP7_75t_R", 1),
    ("NOR2x1_ASAP7_75t_R", 1),
    ("AO21x1_ASAP7_75t_R", 1),
    ("BUFx2_ASAP7_75t_R", 1),
    ("SDFHx1_ASAP7_75t_R", 1),
)


def note(text):
    print(f"compact-power-plan: {text}", flush=True)


def fail(text):
    sys.exit(f"compact-power-plan: {text}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def nominal_voltage(text, path):
    found = set(re.findall(r"^\s*nom_voltage : ([\d.]+);", text, re.M))
    if len(found) != 1:
        fail(f"no single nom_voltage in {path}")
    return float(found.pop())


def spare_leakage(text, names):
    # Leakage in pW with every input low, and the state-independent value
    cells = {}
    for name in names:
        start = re.search(rf"^\s*cell \({name}\) \{{", text, re.M)
        if not start:
            continue
        following = re.compile(r"^\s*cell \(", re.M).search(text, start.end())
        block = text[start.start():following.start() if following else len(text)]
        pins = list(re.finditer(r"^\s*pin \((\w+)\) \{", block, re.M))
        inputs = set()
        for index, pin in enumerate(pins):
            body = block[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(block)]
            direction = re.search(r"direction : (\w+);", body)
            if not direction:
                fail(f"{name}: pin {pin.group(1)} has no direction")
            if direction.group(1) == "input":
                inputs.add(pin.group(1))
        matching = []
        independent = []
        for value, condition in re.findall(
                r"leakage_power \(\) \{\s*value : ([\d.eE+-]+);\s*(?:when : \"([^\"]*)\";\s*)?related_pg_pin : VDD;",
                block):
            if not condition:
                independent.append(float(value))
                continue
            literals = [literal.strip() for literal in condition.strip("() ").split("*")]
            if any(not re.fullmatch(r"!?\w+", literal) for literal in literals):
                fail(f"{name}: leakage condition '{condition}' is not a product of pins")
            low = {literal[1:] for literal in literals if literal.startswith("!")}
            named = {literal.lstrip("!") for literal in literals}
            if inputs <= named and inputs <= low:
                matching.append(float(value))
        if len(independent) != 1 or not matching:
            fail(f"{name}: no state-independent leakage or no state with every input low")
        cells[name] = (sum(matching) / len(matching), independent[0], len(matching))
    return cells


def read_parasitics(path):
    # Wire capacitance in pF and driver pins of each net
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    names = {}
    wire = {}
    drivers = collections.defaultdict(list)
    header = {}
    section = "header"
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith(("*C_UNIT", "*DESIGN_FLOW")):
                    header[line.split()[0]] = line.split(None, 1)[1].strip()
                continue
            if section == "map":
                if line.startswith(("*PORTS", "*D_NET")):
                    section = "nets"
                elif line.strip():
                    fields = line.split()
                    if len(fields) != 2 or not fields[0].startswith("*"):
                        fail(f"{path}:{number}: name map line not read: {line.strip()}")
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                else:
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: net line not read: {line.strip()}")
                net = names.get(fields[1], fields[1])
                wire[net] = float(fields[2])
            elif line.startswith("*I ") and net is not None:
                fields = line.split()
                if len(fields) < 3 or ":" not in fields[1] or fields[2] not in ("I", "O", "B"):
                    fail(f"{path}:{number}: connection line not read: {line.strip()}")
                if fields[2] != "I":
                    instance, pin = fields[1].rsplit(":", 1)
                    drivers[net].append((names.get(instance, instance), pin))
    if header.get("*C_UNIT") != "1 PF" or "PIN_CAP NONE" not in header.get("*DESIGN_FLOW", ""):
        fail(f"{path} does not give wire capacitance alone in pF")
    if not wire:
        fail(f"no nets read from {path}")
    return wire, drivers


def read_activity(path):
    # Transition density per second of each pin
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    density = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach"):
                break
            found = pattern.match(line.rstrip("\n"))
            if not found:
                fail(f"{path}:{number}: activity line not read: {line.strip()}")
            density[found.group(1).replace("\\", "")] = float(found.group(2))
    if not density:
        fail(f"no activity read from {path}")
    return density


def read_record(path):
    # Power and slack in the committed excerpt
    text = read_text(path)
    patterns = {
        "power_mw": r"^goals\s+power_mw\s+([\d.]+) ",
        "setup_slack_func_SS_ns": r"^slack\s+setup/func/SS\s+([-\d.]+) ns",
        "hold_slack_func_FF_ns": r"^slack\s+hold/func/FF\s+([-\d.]+) ns",
    }
    record = {}
    for figure, pattern in patterns.items():
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            fail(f"no single {figure} line in {path}")
        record[figure] = found[0]
    return record


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) for line in lines]
    return "\n".join(text + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="release 1.2's instance power from sign-off (TSV)")
    parser.add_argument("--report", required=True, help="release 1.2's sign-off report.json")
    parser.add_argument("--parasitics", required=True, help="release 1.2's sign-off SPEF at TT")
    parser.add_argument("--activity", required=True, help="release 1.2's sign-off activity of the workload (Tcl)")
    parser.add_argument("--record", required=True, help="the committed excerpt of the same sign-off run")
    parser.add_argument("--limits", required=True, help="release 1.4's locked limits")
    parser.add_argument("--ceiling-config", required=True, help="release 1.2's sign-off configuration with its goal")
    parser.add_argument("--liberty-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--run", required=True, help="name of the sign-off run that the instance power comes from")
    parser.add_argument("--spare-groups", type=int, required=True, help="spare groups placed")
    wire_source = parser.add_mutually_exclusive_group(required=True)
    wire_source.add_argument("--wire-ratio", type=float, help="routed wire length of release 1.4 over the run's")
    wire_source.add_argument("--wire-length-um", type=float, help="measured routed wire length of release 1.4")
    parser.add_argument("--wire-run", help="name of the run that measured --wire-length-um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.wire_length_um is not None and not args.wire_run:
        fail("--wire-length-um needs --wire-run")

    # Check the report against the run's committed excerpt
    if not os.path.isfile(args.report):
        fail(f"{args.report} does not exist")
    figures = json.load(open(args.report))["figures"]
    record = read_record(args.record)
    for figure, text in record.items():
        decimals = len(text.split(".")[1]) if "." in text else 0
        if f"{figures[figure]:.{decimals}f}" != text:
            fail(f"{figure} is {figures[figure]} in {args.report} and {text} in {args.record}")
    note(f"report of run {args.run} matches {args.record}: {record['power_mw']} mW, setup "
         f"{record['setup_slack_func_SS_ns']} ns, hold {record['hold_slack_func_FF_ns']} ns")

    # Locked macro figures and release 1.2's goal
    if not os.path.isfile(args.limits) or not os.path.isfile(args.ceiling_config):
        fail(f"{args.limits} or {args.ceiling_config} does not exist")
    limits = tomllib.load(open(args.limits, "rb"))
    macro_mw = limits["power"]["macro_mw"]
    ceilings = [goal["max"] for goal in tomllib.load(open(args.ceiling_config, "rb")).get("goal", [])
                if goal.get("figure") == "power_mw" and "max" in goal]
    if len(ceilings) != 1:
        fail(f"no single power_mw goal in {args.ceiling_config}")
    ceiling_mw = ceilings[0]
    areas = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(areas) != 1:
        fail(f"no single die_area_um2 goal in {args.limits}")
    die_um2 = (areas[0]["min"] + areas[0]["max"]) / 2
    size_ratio = math.sqrt(die_um2 / figures["die_area_um2"])

    # Wire length ratio
    old_wire_um = figures["wire_length_um"]
    if args.wire_ratio is not None:
        ratio = args.wire_ratio
        ratio_source = "given"
    else:
        ratio = args.wire_length_um / old_wire_um
        ratio_source = f"measured, {args.wire_length_um:,.0f} µm in run ``{args.wire_run}``"
    if not 0.0 < ratio < 2.0:
        fail(f"wire length ratio {ratio} is out of range")
    note(f"wire length ratio {ratio:.4f} ({ratio_source.replace('``', '')}) against {old_wire_um:,.0f} um in run "
         f"{args.run}, linear size ratio of the dies {size_ratio:.4f}")

    # Instance power of release 1.2 in mW, checked against the report
    if not os.path.isfile(args.instances):
        fail(f"{args.instances} does not exist")
    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows:
        fail("no instance power read")
    parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    for row in rows:
        for part in parts:
            parts[part] += float(row[f"{part}_w"]) * 1e3
    macros = [row for row in rows if row["cell"] in macro_mw]
    figures_mw = sum(macro_mw[row["cell"]] for row in macros)
    counted = sum(parts.values()) + figures_mw
    for part, value in parts.items():
        if abs(value - figures[f"{part}_power_mw"]) > 0.01:
            fail(f"{part} power adds up to {value:.3f} mW, the report gives {figures[f'{part}_power_mw']:.3f} mW")
    if abs(counted - figures["power_mw"]) > 0.05:
        fail(f"instances and macro figures add up to {counted:.2f} mW, the report gives {figures['power_mw']:.2f} mW")
    macro_liberty_mw = sum(float(row["total_w"]) for row in macros) * 1e3
    if abs(macro_liberty_mw + figures_mw - figures["macro_power_mw"]) > 0.05:
        fail(f"register files' Liberty power and figures add up to {macro_liberty_mw + figures_mw:.2f} mW, the report "
             f"gives {figures['macro_power_mw']:.2f} mW")
    note(f"{len(rows)} instances read, {sum(parts.values()):.2f} mW of Liberty power and {figures_mw:.2f} mW of "
         f"macro figures make the report's {figures['power_mw']:.2f} mW")

    # Supply voltage and spare cell leakage at TT
    voltages = set()
    library = {}
    spare_names = [name for name, _ in SPARE_GROUP]
    for group in LIBRARIES:
        names = [name for name in os.listdir(args.liberty_dir)
                 if name.startswith(f"asap7sc7p5t_{group}_RVT_TT_nldm") and not name.endswith("FAKE.lib")]
        if len(names) != 1:
            fail(f"no single {group} RVT TT Liberty in {args.liberty_dir}")
        path = os.path.join(args.liberty_dir, names[0])
        text = read_text(path)
        voltages.add(nominal_voltage(text, path))
        library.update(spare_leakage(text, spare_names))
    for macro in macro_mw:
        path = os.path.join(args.liberty_dir, f"{macro}.lib")
        voltages.add(nominal_voltage(read_text(path), path))
    if len(voltages) != 1:
        fail(f"the libraries give more than one supply voltage: {sorted(voltages)}")
    volts = voltages.pop()
    missing = [name for name in spare_names if name not in library]
    if missing:
        fail(f"spare cells not in the kit's TT Liberty: {', '.join(missing)}")
    group_pw = sum(library[name][0] * count for name, count in SPARE_GROUP)
    spare_cells = args.spare_groups * sum(count for _, count in SPARE_GROUP)
    spare_mw = args.spare_groups * group_pw * 1e-9
    note(f"{spare_cells} spare cells in {args.spare_groups} groups leak {spare_mw * 1e6:.1f} nW at {volts} V, "
         f"every input low")

    # Wire part of each instance's switching power. Sign-off charges half of each driven net's wire and pin
    # capacitance times V squared per transition, so the wire's part needs only the SPEF and the activity
    wire_pf, drivers = read_parasitics(args.parasitics)
    total_pf = sum(wire_pf.values())
    if abs(total_pf - figures["wire_capacitance_TT_pf"]) > 0.01:
        fail(f"the nets' wire capacitance adds up to {total_pf:.3f} pF, the report gives "
             f"{figures['wire_capacitance_TT_pf']:.3f} pF")
    density = read_activity(args.activity)
    note(f"{len(wire_pf)} nets with {total_pf:.2f} pF of wire, as the report gives, and {len(density)} pins' "
         f"activity read")
    wire_mw = collections.defaultdict(float)
    for net, pins in drivers.items():
        if len(pins) > 1:
            fail(f"net {net} has {len(pins)} drivers")
        for instance, pin in pins:
            key = f"{instance}.{pin}"
            if key not in density:
                fail(f"no activity for {key}")
            wire_mw[instance] += 0.5 * wire_pf[net] * 1e-12 * volts ** 2 * density[key] * 1e3
    switching = {row["instance"]: float(row["switching_w"]) * 1e3 for row in rows}
    over = [instance for instance, value in wire_mw.items()
            if instance not in switching or value > switching[instance] * 1.001 + 1e-9]
    if over:
        fail(f"{len(over)} instances have more wire switching than switching power, {over[0]} first")
    wire_total = sum(wire_mw.values())
    note(f"wire part of net switching {wire_total:.3f} of {parts['switching']:.3f} mW "
         f"({100 * wire_total / parts['switching']:.1f}%)")

    # Groups
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for row in rows:
        instance = row["instance"]
        cell = row["cell"]
        on_pclk = instance.startswith(PCLK_UNITS) or instance.endswith("_pclk")
        if cell in macro_mw:
            group = "register files, Liberty"
        elif PHYSICAL.match(cell):
            continue
        elif instance.startswith("clkbuf_") or instance.endswith("_leaf") or "_port_leaf_" in instance or "ICG" in cell:
            group = "clock trees and gates, pclk" if on_pclk else "clock trees and gates"
        elif on_pclk:
            group = "APB slave and reset synchronizers on pclk"
        elif "." in instance:
            group = f"{instance.split('.')[0]} {'registers' if FLOP.match(cell) else 'logic'}"
        else:
            group = "buffers at the top level"
        entry = groups[group]
        entry[0] += float(row["internal_w"]) * 1e3
        entry[1] += switching[instance]
        entry[2] += wire_mw.get(instance, 0.0)
        entry[3] += float(row["leakage_w"]) * 1e3

    # Sum up
    def scaled(entry):
        internal, switched, wire, leakage = entry
        return internal + switched - wire + wire * ratio + leakage

    liberty_old = sum(sum(entry[:2]) + entry[3] for entry in groups.values())
    liberty_new = sum(scaled(entry) for entry in groups.values())
    grouped_wire = sum(entry[2] for entry in groups.values())
    wire_change = grouped_wire * (ratio - 1)
    estimate_mw = liberty_new + spare_mw + figures_mw
    uncapped_mw = math.ceil(round(estimate_mw * 1.1 * 10, 6)) / 10
    goal_mw = min(uncapped_mw, ceiling_mw)
    binds = uncapped_mw > ceiling_mw

    # Write the document
    out = [f".. generated-by: compact/power_plan.py (make compact-power-plan), from sign-off run {args.run}\n"]
    out.append(f"Release 1.4 keeps release 1.2's synthesis, activity and register files, so its power on the workload "
               f"at TT is derived from release 1.2's sign-off power of run ``{args.run}``, and only the wire changes. "
               f"The wire part of each net's switching power is half its routed wire capacitance in the run's TT "
               f"parasitics times the supply voltage squared and the transition density of its driver on the "
               f"workload, and only that part is scaled by the ratio of routed wire length. Pin capacitance, internal "
               f"power and leakage stay as they are. Before the compact layout is routed, the ratio is the linear "
               f"size ratio of the two dies. The spare cells add their leakage only, because their inputs are tied "
               f"low and nothing reads them. Cells that the compact layout's repair adds, removes or resizes are "
               f"not counted and are left to the 10% margin.\n")
    out.append(f"Run ``{args.run}``'s Liberty power by group on the workload at TT, and the same groups at a wire "
               f"length ratio of {ratio:.3f}:\n")
    lines = []
    small = [0.0, 0.0, 0.0, 0.0]
    for name, entry in sorted(groups.items(), key=lambda item: -(sum(item[1][:2]) + item[1][3])):
        internal, switched, wire, leakage = entry
        if internal + switched + leakage < 0.01:
            small = [total + value for total, value in zip(small, entry)]
            continue
        lines.append((name, f"{internal:.3f}", f"{switched:.3f}", f"{wire:.3f}", f"{leakage:.3f}",
                      f"{internal + switched + leakage:.3f}", f"{scaled(entry):.3f}"))
    lines.append(("groups under 0.01 mW each", f"{small[0]:.3f}", f"{small[1]:.3f}", f"{small[2]:.3f}",
                  f"{small[3]:.3f}", f"{small[0] + small[1] + small[3]:.3f}", f"{scaled(small):.3f}"))
    lines.append(("Liberty power", f"{parts['internal']:.3f}", f"{parts['switching']:.3f}", f"{grouped_wire:.3f}",
                  f"{parts['leakage']:.3f}", f"{liberty_old:.3f}", f"{liberty_new:.3f}"))
    out.append(table(("group", "internal mW", "switching mW", "of which wire mW", "leakage mW",
                      f"run {args.run} mW", "release 1.4 mW"), lines))

    out.append(f"The wire and its share of switching power in run ``{args.run}``:\n")
    lines = [
        (f"routed wire length, run ``{args.run}``", f"{old_wire_um:,.0f} µm"),
        (f"wire capacitance at TT, run ``{args.run}``", f"{total_pf:.2f} pF"),
        (f"net switching power, run ``{args.run}``", f"{parts['switching']:.3f} mW"),
        ("wire part of net switching power", f"{wire_total:.3f} mW ({100 * wire_total / parts['switching']:.1f}%)"),
        (f"linear size ratio, compact die ({areas[0]['min']:,.0f} to {areas[0]['max']:,.0f} µm²) against run "
         f"``{args.run}``'s ({figures['die_area_um2']:,.1f} µm²)", f"{size_ratio:.3f}"),
        (f"wire length ratio of release 1.4 ({ratio_source})", f"{ratio:.3f}"),
        ("change of net switching power", f"{wire_change:+.3f} mW"),
    ]
    out.append(table(("item", "value"), lines))

    out.append(f"The spare cells' leakage at TT is taken with every input low. The flop's stored bit is not known, "
               f"so its two states are averaged. The state-independent figure is given beside it.\n")
    lines = []
    for name, count in SPARE_GROUP:
        low_pw, independent_pw, _ = library[name]
        lines.append((name, count * args.spare_groups, f"{low_pw:.1f}", f"{independent_pw:.1f}",
                      f"{low_pw * count * args.spare_groups / 1e3:.2f}"))
    lines.append((f"{args.spare_groups} groups", spare_cells, "", "", f"{spare_mw * 1e6:.2f}"))
    out.append(table(("cell", "count", "inputs low pW", "state-independent pW", "total nW"), lines))

    lines = [
        (f"release 1.2, Liberty power, run ``{args.run}``", f"{liberty_old:.3f}"),
        (f"wire part of net switching, {grouped_wire:.3f} mW scaled by {ratio:.3f}", f"{wire_change:+.3f}"),
        (f"spare cells, leakage of {spare_cells} cells ({spare_mw * 1e6:.1f} nW)", f"{spare_mw:+.3f}"),
        (f"register files, locked per-macro figures ({len(macros)} macros)", f"{figures_mw:.3f}"),
        ("expected, release 1.4", f"{estimate_mw:.3f}"),
        ("expected plus 10%, rounded up to 0.1 mW", f"{uncapped_mw:.1f}"),
        ("release 1.2's goal, the ceiling", f"{ceiling_mw:.1f}"),
        (f"goal, release 1.4 ({'the ceiling binds' if binds else 'the ceiling does not bind'})", f"{goal_mw:.1f}"),
    ]
    out.append(f"Expected power of release 1.4 on the workload at TT, against run ``{args.run}``'s "
               f"{figures['power_mw']:.2f} mW:\n")
    out.append(table(("item", "mW"), lines))
    out.append("You can derive the goal again from the compact layout's measured wire length, with "
               "``make compact-power-plan COMPACT_PLAN_WIRE=\"--wire-length-um LENGTH --wire-run RUN\"``.\n")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    note(f"run {args.run} {figures['power_mw']:.2f} mW, Liberty part {liberty_old:.2f} mW, wire {wire_change:+.3f} mW, "
         f"spare cells {spare_mw * 1e3:+.4f} uW, macro figures {figures_mw:.2f} mW: expected {estimate_mw:.2f} mW, "
         f"goal {goal_mw:.1f} mW ({'capped at' if binds else 'under the ceiling of'} {ceiling_mw:.1f} mW)")


if __name__ == "__main__":
    main()
