#!/usr/bin/env python3
"""Patched sources of release 1.2"""

import argparse
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--release", required=True, help="release 1.1's patched copy, whose bench section is taken as it is")
    parser.add_argument("patches", nargs="+", help="ECO 1's patches, then release 1.2's")
    args = parser.parse_args()

    # Copy and patch by ECO 1's mechanism
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "..", "eco", "source.py"), "--out", args.out,
                             *args.patches], text=True)
    if result.returncode != 0:
        sys.exit("lp-source: the patched copy was not made")

    # Keep release 1.1's testbench: its bench section, with paths into release 1.1's copy
    with open(os.path.join(args.release, "design.json")) as handle:
        release = json.load(handle)
    path = os.path.join(args.out, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    design["bench"] = release["bench"]
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # No patch of release 1.2 may touch the testbench, its cases or the model
    for patch in args.patches:
        if os.path.basename(os.path.dirname(os.path.abspath(patch))) != "lp":
            continue
        with open(patch) as handle:
            touched = [line.split()[1] for line in handle if line.startswith("+++ ")]
        outside = [name for name in touched if not name.startswith("b/rtl/")]
        if outside:
            sys.exit(f"lp-source: {patch} changes files outside rtl/: {' '.join(outside)}")
    print(f"lp-source: bench section taken from {args.release}/design.json")


if __name__ == "__main__":
    main()
