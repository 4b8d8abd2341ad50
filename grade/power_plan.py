#!/usr/bin/env python3
"""Expected power of release 1.3 from release 1.2's sign-off power, the clock and the kit's Liberty at TT"""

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
SUFFIXES = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
FLOP = re.compile(r"(S?DFF|SDF)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
PCLK_UNITS = ("u_apb.u_slave.", "u_core_reset_pclk_sync.", "u_apb_reset_sync.")

# Internal energy is read at a typical data slew and load of the routed block, since the tables' far corners
# are dominated by short-circuit current that no placed cell sees
SLEW_PS = 20.0
LOAD_FF = 2.88


def note(text):
    print(f"grade-power-plan: {text}", flush=True)


def liberty_cells(path, slew_ps, load_ff):
    # State-independent leakage (pW) and mean internal energy of the cell's arcs (fJ) at one slew and load
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [(found.start(), found.group(1)) for found in re.finditer(r"^\s*cell \((\w+)\)", text, re.M)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        block = text[start:end]
        leakage = [float(value) for value in
                   re.findall(r"leakage_power \(\) \{\s*value : ([\d.eE+-]+);\s*related_pg_pin : VDD;", block)]
        energies = []
        for body in re.findall(r"(?:rise|fall)_power \([^)]*\) \{(.*?)\}", block, re.S):
            axes = [[float(value) for value in found.split(",")]
                    for found in re.findall(r"index_\d \(\"([^\"]*)\"\)", body)]
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r"\"([^\"]*)\"", body[body.index("values"):])]
            if not axes or not rows:
                continue
            row = min(range(len(axes[0])), key=lambda i: abs(axes[0][i] - slew_ps))
            if len(axes) > 1 and len(rows) == len(axes[0]):
                column = min(range(len(axes[1])), key=lambda i: abs(axes[1][i] - load_ff))
                energies.append(rows[row][column])
            elif len(rows) == 1:
                energies.append(rows[0][row])
        if not leakage or not energies:
            continue
        cells[name] = (leakage[0], sum(energies) / len(energies))
    return cells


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
    parser.add_argument("--limits", required=True, help="release 1.3's locked limits")
    parser.add_argument("--liberty-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--run", required=True, help="name of the sign-off run that the instance power comes from")
    parser.add_argument("--lvt", type=int, required=True, help="RVT cells assumed swapped to LVT")
    parser.add_argument("--slvt", type=int, required=True, help="RVT cells assumed swapped to SLVT")
    parser.add_argument("--added-flops", type=int, required=True, help="flops assumed added by register stages")
    parser.add_argument("--added-cells", type=int, required=True, help="other cells assumed added (buffers, sizing, hold)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Periods: release 1.2's from its report, release 1.3's from the locked limits
    figures = json.load(open(args.report))["figures"]
    limits = tomllib.load(open(args.limits, "rb"))
    old_period = figures["period_clk_ns"]
    new_period = [clock["period_ns"] for clock in limits["timing"]["clock"] if clock["name"] == "clk"]
    if len(new_period) != 1:
        sys.exit("grade-power-plan: the limits give no single period for clk")
    new_period = new_period[0]
    scale = old_period / new_period
    macro_mw = limits["power"]["macro_mw"]
    note(f"clk from {old_period} ns to {new_period} ns, dynamic power times {scale:.4f}")

    # Instance power of release 1.2, in mW, with sign-off's total and parts as the check
    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows:
        sys.exit("grade-power-plan: no instance power read")
    parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    for row in rows:
        for part in parts:
            parts[part] += float(row[f"{part}_w"]) * 1e3
    macros = [row for row in rows if row["cell"] in macro_mw]
    figures_mw = sum(macro_mw[row["cell"]] for row in macros)
    counted = sum(parts.values()) + figures_mw
    for part, value in parts.items():
        if abs(value - figures[f"{part}_power_mw"]) > 0.01:
            sys.exit(f"grade-power-plan: {part} power adds up to {value:.3f} mW, the report gives "
                     f"{figures[f'{part}_power_mw']:.3f} mW")
    if abs(counted - figures["power_mw"]) > 0.05:
        sys.exit(f"grade-power-plan: instances and macro figures add up to {counted:.2f} mW, the report gives "
                 f"{figures['power_mw']:.2f} mW")
    note(f"{len(rows)} instances read, {sum(parts.values()):.2f} mW of Liberty power and {figures_mw:.2f} mW of "
         f"macro figures make the report's {figures['power_mw']:.2f} mW")

    # Groups, each with its dynamic and leakage power; the pclk domain keeps its power
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    kinds = {kind: [0, 0.0, 0.0] for kind in ("flop", "other", "clock")}
    for row in rows:
        instance = row["instance"]
        cell = row["cell"]
        dynamic = (float(row["internal_w"]) + float(row["switching_w"])) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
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
        entry[0] += 0.0 if on_pclk else dynamic
        entry[1] += dynamic if on_pclk else 0.0
        entry[2] += leakage
        if cell not in macro_mw and not on_pclk:
            kind = "clock" if group == "clock trees and gates" else "flop" if FLOP.match(cell) else "other"
            kinds[kind][0] += 1
            kinds[kind][1] += dynamic
            kinds[kind][2] += leakage

    # Vt swaps: leakage and internal energy of each RVT cell in use against its LVT and SLVT twins
    library = {}
    for vt in SUFFIXES:
        for group in LIBRARIES:
            names = [name for name in os.listdir(args.liberty_dir)
                     if name.startswith(f"asap7sc7p5t_{group}_{vt}_TT_nldm") and not name.endswith("FAKE.lib")]
            if len(names) != 1:
                sys.exit(f"grade-power-plan: no single {group} {vt} TT Liberty in {args.liberty_dir}")
            library.update(liberty_cells(os.path.join(args.liberty_dir, names[0]), SLEW_PS, LOAD_FF))
    note(f"{len(library)} cells read from the kit's TT Liberty")
    usage = collections.Counter(row["cell"] for row in rows
                                if row["cell"].endswith("_ASAP7_75t_R") and not PHYSICAL.match(row["cell"]))
    rvt_power = collections.defaultdict(float)
    for row in rows:
        if row["cell"] in usage:
            rvt_power[row["cell"]] += float(row["internal_w"]) * 1e3
    swap = {}
    for vt in ("LVT", "SLVT"):
        counted_cells = 0
        leakage_pw = 0.0
        dynamic_uw = 0.0
        missing = 0
        for cell, count in usage.items():
            twin = cell[:-1] + SUFFIXES[vt]
            if cell not in library or twin not in library:
                missing += count
                continue
            counted_cells += count
            leakage_pw += count * (library[twin][0] - library[cell][0])
            internal_share = rvt_power[cell] * 1e3 * scale
            dynamic_uw += internal_share * (library[twin][1] / library[cell][1] - 1)
        if counted_cells < 0.95 * sum(usage.values()):
            sys.exit(f"grade-power-plan: only {counted_cells} of {sum(usage.values())} RVT cells have a {vt} twin")
        swap[vt] = (leakage_pw / counted_cells / 1e6, dynamic_uw / counted_cells, missing)
        note(f"{vt}: {swap[vt][0] * 1e6:.0f} pW more leakage and {swap[vt][1]:.4f} uW more internal power per swapped "
             f"cell, over {counted_cells} RVT cells ({missing} without a twin)")

    # Added cells at release 1.2's mean power per cell of their kind at the new clock, a flop with its share of the tree
    def mean_uw(kind, count):
        return (kinds[kind][1] * scale + kinds[kind][2]) / count * 1e3

    registers = kinds["flop"][0]
    flop_uw = mean_uw("flop", registers) + mean_uw("clock", registers)
    other_uw = mean_uw("other", kinds["other"][0])

    # Sum up
    liberty_old = sum(sum(entry) for entry in groups.values())
    liberty_new = sum(entry[0] * scale + entry[1] + entry[2] for entry in groups.values())
    lvt_mw = args.lvt * (swap["LVT"][0] + swap["LVT"][1]) / 1e3
    slvt_mw = args.slvt * (swap["SLVT"][0] + swap["SLVT"][1]) / 1e3
    flops_mw = args.added_flops * flop_uw / 1e3
    cells_mw = args.added_cells * other_uw / 1e3
    vt_count = collections.Counter(row["cell"].rsplit("_", 1)[1] for row in rows
                                   if "_ASAP7_75t_" in row["cell"] and not PHYSICAL.match(row["cell"]))
    placed = sum(vt_count.values())
    slvt_share = (vt_count["SL"] + args.slvt) / (placed + args.added_flops + args.added_cells)
    estimate_mw = liberty_new + figures_mw + lvt_mw + slvt_mw + flops_mw + cells_mw
    goal_mw = math.floor(estimate_mw * 1.1 * 10) / 10

    out = [f".. generated-by: grade/power_plan.py (make grade-power-plan), from sign-off run {args.run}\n"]
    out.append(f"Release 1.2's Liberty power by group on the workload at TT (run ``{args.run}``), and the same "
               f"groups at {new_period} ns:\n")
    lines = []
    small = [0.0, 0.0, 0.0]
    for name, (dynamic, fixed, leakage) in sorted(groups.items(), key=lambda item: -sum(item[1])):
        if dynamic + fixed + leakage < 0.01:
            small = [small[0] + dynamic, small[1] + fixed, small[2] + leakage]
            continue
        lines.append((name, f"{dynamic + fixed:.3f}", f"{leakage:.3f}", f"{dynamic + fixed + leakage:.3f}",
                      f"{dynamic * scale + fixed + leakage:.3f}"))
    lines.append(("groups under 0.01 mW each", f"{small[0] + small[1]:.3f}", f"{small[2]:.3f}", f"{sum(small):.3f}",
                  f"{small[0] * scale + small[1] + small[2]:.3f}"))
    lines.append(("Liberty power", "", "", f"{liberty_old:.3f}", f"{liberty_new:.3f}"))
    out.append(table(("group", "dynamic mW", "leakage mW", f"{old_period} ns mW", f"{new_period} ns mW"), lines))
    out.append("Vt swaps and added cells, per cell at the new clock:\n")
    lines = [
        ("RVT to LVT, leakage", f"{swap['LVT'][0] * 1e6:.0f} pW"),
        ("RVT to LVT, internal power", f"{swap['LVT'][1]:.4f} uW"),
        ("RVT to SLVT, leakage", f"{swap['SLVT'][0] * 1e6:.0f} pW"),
        ("RVT to SLVT, internal power", f"{swap['SLVT'][1]:.4f} uW"),
        (f"added flop, with its share of the clock tree ({registers} flops)", f"{flop_uw:.3f} uW"),
        (f"added cell of another kind ({kinds['other'][0]} cells)", f"{other_uw:.3f} uW"),
        (f"SLVT share, {vt_count['SL']} SLVT of {placed} cells in release 1.2, after the swaps", f"{100 * slvt_share:.1f}%"),
    ]
    out.append(table(("item", "value"), lines))
    lines = [
        (f"release 1.2, Liberty power at {old_period} ns", f"{liberty_old:.2f}"),
        (f"release 1.2, Liberty power at {new_period} ns", f"{liberty_new:.2f}"),
        (f"register files, locked per-macro figures ({len(macros)} macros)", f"{figures_mw:.2f}"),
        (f"Vt swaps, {args.lvt} cells to LVT", f"{lvt_mw:.2f}"),
        (f"Vt swaps, {args.slvt} cells to SLVT", f"{slvt_mw:.2f}"),
        (f"added flops, {args.added_flops}", f"{flops_mw:.2f}"),
        (f"added cells, {args.added_cells}", f"{cells_mw:.2f}"),
        ("expected, release 1.3", f"{estimate_mw:.2f}"),
        ("goal, expected plus 10%", f"{goal_mw:.1f}"),
    ]
    out.append("Expected power of release 1.3:\n")
    out.append(table(("item", "mW"), lines))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    note(f"release 1.2 {figures['power_mw']:.2f} mW, Liberty part {liberty_old:.2f} to {liberty_new:.2f}, macro figures "
         f"{figures_mw:.2f}, swaps {lvt_mw + slvt_mw:.2f}, added {flops_mw + cells_mw:.2f}: expected {estimate_mw:.2f} mW, "
         f"goal {goal_mw:.1f} mW")


if __name__ == "__main__":
    main()
