#!/usr/bin/env python3
"""Excerpt of a sign-off run for runs/: the verdict lines of its log, and the main items of its report.json.

  signoff_excerpt.py --log LOG --report REPORT.json --title "TEXT" --out runs/signoff_RUN.txt
"""

import argparse
import json
import re
import sys

# Items of the report worth keeping, by check: all of them, or those whose name matches
MAIN_ITEMS = {
    "slack": r"^(setup/func/SS|output_setup/func/SS|hold/func/FF|output_hold/func/FF|recovery/func/SS|setup/shift/SS|hold/shift/FF)$",
    "clocks": r".",
    "ir": r".",
    "electrical": r"/(func|shift)/SS$|port_buffers",
    "power": r".",
    "drc": r".",
    "lvs": r".",
    "routing": r".",
    "placement": r".",
    "goals": r".",
    "equiv": r".",
    "rtl": r".",
    "mutants": r".",
    "coverage": r".",
    "crossings": r".",
}


def fail(message):
    sys.stderr.write(f"signoff-excerpt: {message}\n")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", required=True, help="first line: what ran, on which build and commit, and the run's name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Verdict lines and their notes, as the log prints them
    verdict = []
    with open(args.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if re.match(r"^(PASS|FAIL|N/A|OPEN|ERROR) +\w", line) or line.startswith("SIGNOFF ") or \
                    (line.startswith("        note:") and verdict):
                verdict.append(line)
    if not any(line.startswith("SIGNOFF ") for line in verdict):
        fail(f"{args.log} has no verdict line")

    # Main items of the report
    with open(args.report) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not isinstance(checks, dict):
        fail(f"{args.report} has no checks")
    items = []
    for check, pattern in MAIN_ITEMS.items():
        if check not in checks:
            fail(f"{args.report} has no check {check}")
        for item in checks[check].get("items", []):
            if re.search(pattern, item["name"]):
                items.append(f"{check:<11} {item['name']:<28} {item['text']}")

    with open(args.out, "w") as handle:
        handle.write(f"{args.title}\n")
        handle.write("Written by scripts/signoff_excerpt.py from the run's log and report.json.\n")
        handle.write("Verdict and checks, with the report's notes:\n\n")
        handle.write("\n".join(verdict) + "\n\nMain items:\n")
        handle.write("\n".join(items) + "\n")
    print(f"signoff-excerpt: {len(verdict)} verdict lines and {len(items)} items to {args.out}")


if __name__ == "__main__":
    main()
