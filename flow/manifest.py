# Naiad-RX hand-off manifest

import datetime
import hashlib
import os
import subprocess
import sys

views = sys.argv[1]
database = sys.argv[2]
tool_names = sys.argv[3].split()
release = sys.argv[4]
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Generator of each view, by name
generators = {
    "naiad_rx.gds": "flow/stream.py (make finish), copied by make views",
    "naiad_rx.v": "flow/views.tcl (make views)",
    "naiad_rx_lvs.v": "flow/views.tcl (make views)",
    "naiad_rx.spef": "flow/views.tcl (make views)",
    "naiad_rx.lef": "flow/views.tcl (make views)",
    "naiad_rx.pin_order": "flow/views.tcl (make views)",
    "naiad_rx_feed_points.txt": "flow/views.tcl (make views), from the power grid stage's feed points",
}
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for suffix in (".lib", ".sdc"):
            generators[f"naiad_rx_{mode}_{corner}{suffix}"] = "flow/timing_views.tcl (make views)"
text_views = [".lef", ".lib", ".sdc", ".pin_order", ".txt"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", "-C", project, *arguments], capture_output=True, text=True, check=True).stdout.strip()


# Every file of the folder has a known generator
names = sorted(name for name in os.listdir(views) if name != "MANIFEST.txt")
unknown = [name for name in names if name not in generators]
if unknown:
    sys.exit(f"manifest: no generator known for {', '.join(unknown)}")

# Check that no text view names a tool, which the project keeps to its tools folder
for name in names:
    if any(name.endswith(suffix) for suffix in text_views):
        with open(os.path.join(views, name)) as text:
            for number, line in enumerate(text, 1):
                found = [tool for tool in tool_names if tool in line.lower()]
                if found:
                    sys.exit(f"manifest: {name} line {number} names {', '.join(found)}")

# Commit of the scripts, with any change that the work tree holds beside it
commit = git("rev-parse", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no")
state = "with uncommitted changes" if changed else "clean"
now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")

with open(os.path.join(views, "MANIFEST.txt"), "w") as manifest:
    manifest.write("# Naiad-RX hand-off views\n")
    manifest.write("# generated-by: flow/manifest.py (make views)\n")
    manifest.write(f"release {release}\n")
    manifest.write(f"commit {commit} ({state})\n")
    manifest.write(f"run make views, {now}, build folder {os.path.dirname(os.path.abspath(views))}\n")
    manifest.write(f"database 6_final.odb sha256 {sha256(database)}\n")
    manifest.write("\n# file sha256 generator\n")
    for name in names:
        manifest.write(f"{name} {sha256(os.path.join(views, name))} {generators[name]}\n")
print(f"manifest: release {release}, {len(names)} views, commit {commit[:12]} ({state})")
