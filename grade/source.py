#!/usr/bin/env python3
"""Patched sources of the 900 MHz grade"""

import argparse
import json
import os
import subprocess
import sys

PERIOD_NS = 1.111


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--release", required=True, help="release 1.1's patched copy, whose bench section is taken")
    parser.add_argument("patches", nargs="+", help="ECO 1's patches, release 1.2's, then the grade's")
    args = parser.parse_args()
    out = os.path.realpath(args.out)
    release = os.path.realpath(args.release)

    # Grade patches change the RTL, or the figures of a case's stimulus and nothing else
    for patch in args.patches:
        if os.path.basename(os.path.dirname(os.path.abspath(patch))) != "grade":
            continue
        with open(patch) as handle:
            touched = [line.split()[1] for line in handle if line.startswith("+++ ")]
        allowed = ("b/rtl/", "b/model/") if os.path.basename(patch).startswith("bench_") else ("b/rtl/",)
        outside = [name for name in touched if not name.startswith(allowed)]
        if outside:
            sys.exit(f"grade-source: {patch} changes files outside {' or '.join(allowed)}: {' '.join(outside)}")

    # Copy and patch by release 1.2's mechanism
    here = os.path.dirname(os.path.abspath(__file__))
    result = subprocess.run([sys.executable, os.path.join(here, "..", "lp", "source.py"), "--out", out,
                             "--release", release, *args.patches], text=True)
    if result.returncode != 0:
        sys.exit("grade-source: the patched copy was not made")

    # Lead release 1.1's bench section into the grade's own copy, whose cases the grade's patches may re-time
    path = os.path.join(out, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    text = json.dumps(design["bench"])
    if release + "/" not in text:
        sys.exit(f"grade-source: the bench section does not lead into {release}")
    design["bench"] = json.loads(text.replace(release + "/", out + "/"))

    # State clk at the grade's period
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = PERIOD_NS
            clock["target_ns"] = PERIOD_NS
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade-source: bench section led into {out}, clk at {PERIOD_NS} ns")


if __name__ == "__main__":
    main()
