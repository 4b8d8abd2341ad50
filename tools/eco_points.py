#!/usr/bin/env python3
"""Points that differ between two syntheses"""

import json
import sys

# Turn the equivalence checker's sweep into a plain list; anything undecided or cut short fails
report_path, out_path, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(report_path) as handle:
    report = json.load(handle)
diagnosis = report.get("diagnosis")
if report.get("verdict") == "EQUIVALENT":
    sys.exit("eco-points: the two netlists are equivalent, so the patch changes nothing")
if not diagnosis or diagnosis.get("undecided") or diagnosis.get("open"):
    sys.exit(f"eco-points: the sweep left points open or undecided: {report.get('why')}")
failing = diagnosis.get("failing", [])
if len(failing) >= limit:
    sys.exit(f"eco-points: {len(failing)} differing points, the most reported; raise the limit")
lines = []
for point in failing:
    if point["golden"] != point["candidate"]:
        sys.exit(f"eco-points: {point['golden']} pairs with {point['candidate']}")
    lines.append(f"differs {point['candidate']}")
for register in diagnosis.get("unmatched", []):
    lines.append(f"unpaired {register['design']} {register['register']}")
resting = 0
for note in diagnosis.get("notes", []):
    words = note.split()
    if note.endswith("rest on registers without partner and were not compared in full"):
        resting = int(words[0])
    else:
        sys.exit(f"eco-points: unread note: {note}")
lines.append(f"resting {resting}")
with open(out_path, "w") as handle:
    handle.write("".join(line + "\n" for line in lines))
print(f"eco-points: {len(failing)} points differ, {len(diagnosis.get('unmatched', []))} registers unpaired, "
      f"{resting} points rest on them")
