#!/usr/bin/env python3
"""Patched sources of a functional ECO"""

import argparse
import json
import os
import shutil
import subprocess
import sys

TREES = ["rtl", "tb", "tests", "model", "sim"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    root = os.getcwd()
    out = os.path.abspath(args.out)

    # Copy the tracked files of each source tree; release 1.0's own stay untouched, so that make still rebuilds it
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    tracked = subprocess.run(["git", "ls-files", "--", *TREES, "design.json"], capture_output=True, text=True,
                             check=True).stdout.split()
    if not tracked:
        sys.exit("eco-source: git lists no source files")
    for path in tracked:
        target = os.path.join(out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)
    print(f"eco-source: copied {len(tracked)} files to {out}")

    # Apply each patch; one that does not apply exactly stops the build
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F0", "-d", out,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco-source: {patch} does not apply\n{result.stdout}{result.stderr}")
        changed = [line.split()[-1] for line in result.stdout.splitlines() if line.startswith("patching file")]
        print(f"eco-source: {patch}: {len(changed)} files: {' '.join(changed)}")

    # Lead the description's paths into the copy; the specification stays in doc/
    with open(os.path.join(out, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(out, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    design["spec"] = os.path.join(root, design["spec"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]

    # Lead the bench to the patched cases, since it runs from the project's root and would read release 1.0's
    bench["defines"] = dict(bench.get("defines") or {}, NAIAD_CASES=moved("tests/cases"))

    with open(os.path.join(out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # File list for synthesis, in the description's order
    with open(os.path.join(out, "rtl.f"), "w") as handle:
        handle.write("".join(path + "\n" for path in design["files"]))
    print(f"eco-source: wrote {out}/design.json and {out}/rtl.f")


if __name__ == "__main__":
    main()
