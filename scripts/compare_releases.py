#!/usr/bin/env python3
"""Before-and-after tables of two releases from their sign-off output folders.

Reads each folder's report.json (figures) and power/instances.tsv (one row per placed instance with its cell and its
power on the workload), and writes reStructuredText tables: slack in both modes at every corner, clock skew,
insertion and port register skew, IR drop, utilisation, power by group and by register file, and cells and Vt mix by
unit. A figure that a report lacks, or a row that does not parse, stops the script with an error, so that no table is
written with a hole in it.

  compare_releases.py --before DIR --before-label "release 1.2" --after DIR --after-label "release 1.3" --run NAME --out FILE
"""

import argparse
import collections
import json
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
VTS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))


def fail(message):
    sys.stderr.write(f"compare-releases: {message}\n")
    sys.exit(1)


def load(folder):
    report_file = os.path.join(folder, "report.json")
    instances_file = os.path.join(folder, "power", "instances.tsv")
    for path in (report_file, instances_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(report_file) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{report_file} has no figures")
    units = collections.defaultdict(lambda: collections.Counter())
    unit_power = collections.Counter()
    macros = {}
    with open(instances_file) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{instances_file}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{instances_file}:{number}: {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            try:
                total = float(fields[5])
            except ValueError:
                fail(f"{instances_file}:{number}: power '{fields[5]}' is not a number")
            if any(cell.startswith(prefix) for prefix in PHYSICAL):
                units["(physical: taps, fill, decap)"]["cells"] += 1
                continue
            if cell.startswith("fakeregfile"):
                macros[instance] = (cell, total)
                unit = instance.split(".")[0]
                unit_power[unit] += total
                continue
            # Cells that the tree and the repairs added take flat names; they count with the top
            unit = instance.split(".")[0] if "." in instance else "(top: clock tree, port and repair buffers)"
            vt = next((name for suffix, name in VTS if cell.endswith(suffix)), None)
            if vt is None:
                fail(f"{instances_file}:{number}: cell {cell} has no Vt suffix")
            units[unit]["cells"] += 1
            units[unit][vt] += 1
            unit_power[unit] += total
    return report, figures, units, unit_power, macros


def figure(figures, name, folder):
    if name not in figures:
        fail(f"{folder}: figure {name} is missing")
    return figures[name]


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--before-label", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--after-label", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    labels = (args.before_label, args.after_label)
    out = [f".. generated-by: scripts/compare_releases.py, from the sign-off folders of run {args.run}", ""]

    def pair(name, scale, digits, unit=""):
        values = [figure(side[1], name, folder) * scale for side, folder in ((before, args.before), (after, args.after))]
        return [f"{value:+.{digits}f}{unit}" if "slack" in name else f"{value:.{digits}f}{unit}" for value in values]

    # Slack, both modes, every corner
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                rows.append([f"{kind}, ``{mode}``, {corner}"] + pair(f"{kind}_slack_{mode}_{corner}_ns", 1000.0, 1, " ps"))
    rows.append(["clock period of ``clk``"] + pair("period_clk_ns", 1000.0, 0, " ps"))
    out += ["Slack by mode and corner", "^" * 24, "", table(["Worst slack", *labels], rows)]

    # Clocks, supply and size
    rows = [
        ["clock skew (sign-off)"] + pair("clock_skew_ns", 1000.0, 1, " ps"),
        ["insertion of ``clk`` at SS (sign-off's latency)"] + pair("clock_latency_ns", 1000.0, 1, " ps"),
        ["port register skew (sign-off)"] + pair("port_skew_ns", 1000.0, 1, " ps"),
        ["clock slew, worst"] + pair("clock_slew_ps", 1.0, 1, " ps"),
        ["IR drop"] + pair("ir_drop_pct", 1.0, 2, " %"),
        ["IR drop"] + pair("ir_drop_mv", 1.0, 2, " mV"),
        ["utilisation"] + pair("utilisation_pct", 1.0, 2, " %"),
        ["placed cells, physical cells included"] + pair("placed_cells", 1.0, 0),
        ["synthesized cells"] + pair("synth_cells", 1.0, 0),
        ["wire length"] + pair("wire_length_um", 1.0, 0, " µm"),
    ]
    out += ["Clocks, supply and size", "^" * 23, "", table(["Figure", *labels], rows)]

    # Power by group
    rows = []
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        title = name.replace("_power_mw", "").replace("power_mw", "total")
        rows.append([title] + pair(name, 1.0, 3, " mW"))
    out += ["Power on the workload, by group", "^" * 31, "", table(["Group", *labels], rows)]

    # Power by register file
    names = sorted(set(before[4]) | set(after[4]))
    rows = []
    for name in names:
        cells = []
        for side in (before, after):
            if name not in side[4]:
                fail(f"register file {name} is in one release only")
            cells.append(f"{side[4][name][1] * 1000.0:.3f} mW")
        rows.append([f"``{name}`` ({before[4][name][0]})"] + cells)
    out += ["Power by register file", "^" * 22, "", table(["Register file", *labels], rows)]

    # Cells, Vt mix and power by unit
    units = sorted(set(before[2]) | set(after[2]), key=lambda unit: (unit.startswith("("), unit))
    rows = []
    for unit in units:
        row = [unit if unit.startswith("(") else f"``{unit}``"]
        for side in (before, after):
            counts = side[2].get(unit, collections.Counter())
            cells = counts["cells"]
            if unit.startswith("(physical"):
                row.append(f"{cells}")
                continue
            mix = ", ".join(f"{100.0 * counts[vt] / cells:.1f}" if cells else "0.0" for vt in ("RVT", "LVT", "SLVT"))
            row.append(f"{cells} cells; {mix} %; {side[3][unit] * 1000.0:.3f} mW")
        rows.append(row)
    for side_index, side in enumerate((before, after)):
        logic = [side[2][unit] for unit in side[2] if not unit.startswith("(physical")]
        total = sum(counts["cells"] for counts in logic)
        if total == 0:
            fail(f"{labels[side_index]}: no logic cells")
    totals = ["all logic cells"]
    for side in (before, after):
        counts = collections.Counter()
        for unit, values in side[2].items():
            if not unit.startswith("(physical"):
                counts.update(values)
        mix = ", ".join(f"{100.0 * counts[vt] / counts['cells']:.1f}" for vt in ("RVT", "LVT", "SLVT"))
        totals.append(f"{counts['cells']} cells; {mix} %")
    rows.append(totals)
    out += ["Cells, Vt mix (RVT, LVT, SLVT) and power by unit", "^" * 48, "",
            "Power by unit counts the unit's cells and register files; the clock tree, the port and repair buffers",
            "that the layout adds take flat names and count with the top.", "",
            table(["Unit", *labels], rows)]

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"compare-releases: {args.out}, {len(units)} units, {len(names)} register files")


if __name__ == "__main__":
    main()
