#!/usr/bin/env python3
"""DRC window coverage of added cells"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db


def read_components(def_path):
    components = {}
    units = None
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, x, y = match.groups()
                    components[name] = (master, int(x), int(y))
    if units is None:
        sys.exit(f"drc-windows: no UNITS line in {def_path}")
    return components, units


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Windows of a die that hold the cells one DEF adds to another, and the windows that DRC runs drew")
    parser.add_argument("--old", required=True, help="DEF before the change")
    parser.add_argument("--new", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--columns", type=int, default=27)
    parser.add_argument("--rows", type=int, default=14)
    parser.add_argument("--die", nargs=2, type=float, default=[261.36, 130.68], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--layer", default="1/0", help="layer whose extent locates a window's clip")
    parser.add_argument("--runs", nargs="+", required=True, help="DRC folders of runs, each holding windowN.gds")
    args = parser.parse_args()

    # Find the added cells and the windows that they touch
    old, _ = read_components(args.old)
    new, units = read_components(args.new)
    sizes = read_sizes(args.lef)
    pitch_x = args.die[0] / args.columns
    pitch_y = args.die[1] / args.rows
    added = {}
    for name, (master, x, y) in new.items():
        if name in old or re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        if master not in sizes:
            sys.exit(f"drc-windows: no size for {master}")
        width, height = sizes[master]
        left, bottom = x / units, y / units
        windows = set()
        for column in range(int(left // pitch_x), int(math.ceil((left + width) / pitch_x))):
            for row in range(int(bottom // pitch_y), int(math.ceil((bottom + height) / pitch_y))):
                windows.add((column, row))
        added[name] = windows
    if not added:
        sys.exit("drc-windows: the new DEF adds no cell")
    wanted = set().union(*added.values())
    print(f"drc-windows: {len(added)} added cells in {len(wanted)} windows of {pitch_x:.2f} x {pitch_y:.3f} um")

    # Locate each drawn window by the centre of its clip on the given layer
    layer_number, datatype = (int(part) for part in args.layer.split("/"))
    drawn = {}
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "window*.gds")))
        if not files:
            sys.exit(f"drc-windows: no window GDS in {run}")
        located = set()
        empty = 0
        for path in files:
            layout = db.Layout()
            layout.read(path)
            index = layout.find_layer(layer_number, datatype)
            region = db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
            if region.is_empty():
                empty += 1
                continue
            box = region.bbox().to_dtype(layout.dbu)
            centre_x = (box.left + box.right) / 2
            centre_y = (box.bottom + box.top) / 2
            located.add((int(centre_x // pitch_x), int(centre_y // pitch_y)))
        drawn[run] = located
        hits = sorted(wanted & located)
        print(f"drc-windows: {run}: {len(files)} windows, {len(located)} located, {empty} without {args.layer}, "
              f"{len(hits)} hold added cells: {' '.join(f'{c},{r}' for c, r in hits)}")

    # Report the windows of added cells that no run drew
    covered = set().union(*drawn.values())
    missing = sorted(wanted - covered)
    for window in sorted(wanted):
        cells = sorted(name for name, windows in added.items() if window in windows)
        runs = [os.path.basename(os.path.dirname(run.rstrip("/"))) or run for run, located in drawn.items() if window in located]
        print(f"drc-windows: window {window[0]},{window[1]}: {len(cells)} added cells, drawn by {', '.join(runs) or 'no run'}")
    print(f"drc-windows: {'PASS' if not missing else 'FAIL'}, {len(wanted) - len(missing)} of {len(wanted)} windows of added cells drawn")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
