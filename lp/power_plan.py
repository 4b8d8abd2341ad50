#!/usr/bin/env python3
"""Expected power of release 1.2 from release 1.1's sign-off power and the workload's duties"""

import argparse
import collections
import csv
import gzip
import json
import math
import re
import statistics
import sys

FREQUENCY_GHZ = 0.8
UNIT_GATES = {
    "u_rls.datapath_clk": "u_rls.u_clock_gate",
    "u_volterra.filter_clk": "u_volterra.u_filter_gate",
    "u_carrier.gated_clk": "u_carrier.u_clock_gate",
    "u_transform.datapath_clk": "u_transform.u_clock_gate",
    "u_correlator.metric_clk": "u_correlator.u_metric_gate",
    "u_carrier.u_fifo.line_clk": "u_carrier.u_fifo.u_clock_gate",
}
MACRO_MW = {"fakeregfile_128x64": 2.0, "fakeregfile_64x64": 1.5}


def bank_of(instance):
    name = re.sub(r"\$_\w+_$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def clock_pin_energy(liberty):
    # Rise and fall energy of one edge pair on rclk and on wclk, in pJ, from the register file's Liberty
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as handle:
        text = handle.read()
    energies = {}
    for pin in ("rclk", "wclk"):
        start = text.index(f"pin({pin})")
        block = text[start:text.index("}\n    }", start)]
        found = re.search(r"rise_power[^{]*\{[^}]*values \(\"([\d.]+),[^}]*\}\s*fall_power[^{]*\{[^}]*values \(\"([\d.]+),", block)
        if not found:
            sys.exit(f"power-plan: {liberty}: no rise and fall energy on {pin}")
        energies[pin] = float(found.group(1)) + float(found.group(2))
    return energies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="release 1.1's instance power from sign-off (TSV)")
    parser.add_argument("--report", required=True, help="release 1.1's sign-off report.json")
    parser.add_argument("--duty", required=True, help="duties from lp/duty.py")
    parser.add_argument("--synth", required=True, help="release 1.2's synthesized netlist, for its clock gates")
    parser.add_argument("--liberty", nargs=2, required=True, help="Liberty of fakeregfile_128x64 and fakeregfile_64x64")
    parser.add_argument("--run", required=True, help="name of the sign-off run that the instance power comes from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = json.load(open(args.report))["figures"]
    total_mw = figures["power_mw"]

    # Instance power of release 1.1, in uW
    instances = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not instances:
        sys.exit("power-plan: no instance power read")
    power = {row["instance"]: float(row["total_w"]) * 1e6 for row in instances}
    cells = {row["instance"]: row["cell"] for row in instances}
    counted_mw = sum(power.values()) / 1000 + sum(MACRO_MW[cell] for cell in cells.values() if cell in MACRO_MW)
    if abs(counted_mw - total_mw) > 0.05:
        sys.exit(f"power-plan: instances add up to {counted_mw:.2f} mW, the report gives {total_mw:.2f} mW")

    duties = {}
    rows = [line for line in open(args.duty) if not line.startswith("#")]
    for row in csv.DictReader(rows, delimiter="\t"):
        duties[row["bank"]] = row
    unit_duty = {clock: float(duties[gate]["duty"]) for clock, gate in UNIT_GATES.items()}

    # Groups of release 1.1's power
    groups = collections.defaultdict(float)
    flops = collections.defaultdict(lambda: [0, 0.0])
    macros = {}
    for instance, value in power.items():
        cell = cells[instance]
        if cell in MACRO_MW:
            macros[instance] = value
            continue
        if instance.startswith("clkbuf_") or instance.endswith("_leaf") or "_port_leaf_" in instance or "ICG" in cell:
            groups["clock trees and gates"] += value
        elif "." in instance:
            unit = instance.split(".")[0]
            kind = "registers" if re.match(r"(S?DFF|SDF)", cell) else "logic"
            groups[f"{unit} {kind}"] += value
        else:
            groups["buffers at the top level"] += value
        if re.match(r"(S?DFF|SDF)", cell):
            entry = flops[bank_of(instance)]
            entry[0] += 1
            entry[1] += value

    # A flop's clock power at every edge, from banks on clk that load in under 1% of the cycles
    idle = [flops[name][1] / flops[name][0] for name, row in duties.items()
            if row["clock"] == "clk" and float(row["duty"]) < 0.01 and flops.get(name, [0])[0] >= 16]
    if len(idle) < 5:
        sys.exit("power-plan: too few idle banks on clk to take a flop's clock power from")
    flop_clock_uw = statistics.median(idle)

    # Leaf clock power per flop at every edge: the leaves' power over the flops' clock activity
    leaf_uw = sum(value for instance, value in power.items() if instance.startswith("clkbuf_leaf") or "_port_leaf_" in instance)
    activity = sum(min(1.0, value / flop_clock_uw) for instance, value in power.items()
                   if re.match(r"(S?DFF|SDF)", cells[instance]))
    leaf_per_flop_uw = leaf_uw / activity

    # Register files: each port's clock energy scales with its duty, the rest of the macro stays
    energies = {"fakeregfile_128x64": clock_pin_energy(args.liberty[0]), "fakeregfile_64x64": clock_pin_energy(args.liberty[1])}
    gate_uw = 1.5
    macro_rows = []
    macro_saving = 0.0
    for instance in sorted(macros):
        wrapper = instance.split(".g_")[0]
        cell = cells[instance]
        read = float(duties[f"{wrapper} read"]["duty"])
        write = float(duties[f"{wrapper} write"]["duty"])
        clock_mw = {pin: energies[cell][pin] * FREQUENCY_GHZ for pin in ("rclk", "wclk")}
        new_uw = macros[instance] - 1000 * (clock_mw["rclk"] * (1 - read) + clock_mw["wclk"] * (1 - write))
        leaves = [f"{instance.replace('.', '_')}_{pin}_leaf" for pin in ("rclk", "wclk")]
        leaf_now = [power.get(leaf, 0.0) for leaf in leaves]
        leaf_new = leaf_now[0] * read + leaf_now[1] * write
        saving = macros[instance] - new_uw + sum(leaf_now) - leaf_new - 2 * gate_uw
        macro_saving += saving
        macro_rows.append((wrapper, cell, read, write, macros[instance], new_uw, sum(leaf_now), leaf_new, saving))

    # Gated banks: clock power of their flops and leaves falls from the activity of their clock to their duty
    bank_rows = []
    bank_saving = 0.0
    for name, row in sorted(duties.items()):
        if row["decision"] != "gate" or name not in flops:
            continue
        count, value = flops[name]
        old = unit_duty.get(row["clock"], 1.0)
        new = min(float(row["duty"]), old)
        saving = count * (flop_clock_uw + leaf_per_flop_uw) * (old - new)
        saving = min(saving, 0.9 * (value + count * leaf_per_flop_uw * old))
        bank_saving += saving
        bank_rows.append((name, count, row["clock"], old, new, value, saving))

    # New clock gates beside the banks, each clocked at its parent's activity
    netlist = open(args.synth).read()
    gates = len(re.findall(r"^\s*ICG\w+\s", netlist, re.M))
    bank_gates = gates - len(UNIT_GATES) - 2 * len(macros)
    gates_mw = bank_gates * gate_uw / 1000

    estimate_mw = total_mw - macro_saving / 1000 - bank_saving / 1000 + gates_mw
    goal_mw = min(65.0, math.floor(estimate_mw * 1.1 * 10) / 10)

    def table(header, lines):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
        rule = "  ".join("=" * width for width in widths)
        text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
        text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) for line in lines]
        return "\n".join(text + [rule, ""])

    out = []
    out.append(f".. generated-by: lp/power_plan.py (make lp-power-plan), from sign-off run {args.run}\n")
    out.append(f"Release 1.1's power by group, {total_mw:.1f} mW on the workload at TT (run ``{args.run}``):\n")
    lines = [(name, f"{value / 1000:.2f}") for name, value in sorted(groups.items(), key=lambda item: -item[1]) if value >= 10]
    lines.append(("reset synchronizers and others under 0.01 mW", f"{sum(v for v in groups.values() if v < 10) / 1000:.2f}"))
    lines.append(("register files, Liberty", f"{sum(macros.values()) / 1000:.2f}"))
    lines.append(("register files, per-macro limit", f"{sum(MACRO_MW[cells[m]] for m in macros):.2f}"))
    out.append(table(("group", "mW"), lines))
    out.append("Register files, with each port's duty on the workload:\n")
    lines = [(wrapper, f"{100 * read:.1f}", f"{100 * write:.1f}", f"{old / 1000:.2f}", f"{new / 1000:.2f}",
              f"{(leaf + 0) / 1000:.3f}", f"{leaf_new / 1000:.3f}", f"{saving / 1000:.2f}")
             for wrapper, cell, read, write, old, new, leaf, leaf_new, saving in macro_rows]
    out.append(table(("register file", "read %", "write %", "Liberty mW", "gated mW", "leaves mW", "gated mW",
                      "saving mW"), lines))
    out.append("Gated banks, with the activity of their clock in release 1.1 and their duty:\n")
    lines = [(name, count, clock, f"{100 * old:.1f}", f"{100 * new:.2f}", f"{value:.1f}", f"{saving:.1f}")
             for name, count, clock, old, new, value, saving in bank_rows]
    out.append(table(("bank", "flops", "clock in release 1.1", "clock %", "duty %", "flops uW", "saving uW"), lines))
    out.append("Every candidate bank of the bank lists, with its duty and the decision:\n")
    lines = [(name, row["flops"], row["clock"], f"{100 * float(row['duty']):.2f}", row["decision"])
             for name, row in sorted(duties.items())
             if not name.endswith((" read", " write")) and name not in UNIT_GATES.values()]
    out.append(table(("bank", "flops", "clock in release 1.1", "duty %", "decision"), lines))
    lines = [
        ("register file ports, 20 gates", f"{-macro_saving / 1000:.2f}"),
        (f"gated banks, {len(bank_rows)} banks", f"{-bank_saving / 1000:.2f}"),
        (f"bank gates, {bank_gates} at {gate_uw} uW", f"{gates_mw:.2f}"),
        ("release 1.1", f"{total_mw:.2f}"),
        ("expected, release 1.2", f"{estimate_mw:.2f}"),
        ("goal (expected plus 10%, at most 65)", f"{goal_mw:.1f}"),
    ]
    out.append("Expected power of release 1.2:\n")
    out.append(table(("item", "mW"), lines))
    out.append(f"Model figures: a flop's clock power at every edge {flop_clock_uw:.2f} uW (median of {len(idle)} banks "
               f"on clk that load in under 1% of cycles), leaf clock power {leaf_per_flop_uw:.3f} uW per flop at every "
               f"edge ({leaf_uw / 1000:.2f} mW of leaves over {activity:.0f} flop-equivalents of clock activity), "
               f"register file clock energy {energies['fakeregfile_128x64']['rclk']:.2f} pJ per cycle on each port.\n")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"power-plan: release 1.1 {total_mw:.2f} mW, register files -{macro_saving / 1000:.2f}, banks -{bank_saving / 1000:.2f}, "
          f"gates +{gates_mw:.2f}: expected {estimate_mw:.2f} mW, goal {goal_mw:.1f} mW")


if __name__ == "__main__":
    main()
