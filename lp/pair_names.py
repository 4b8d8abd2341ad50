#!/usr/bin/env python3
"""Give the per-entry registers of release 1.2's gated arrays the array names of release 1.1"""

import argparse
import re
import sys

# Each rule: pattern of a release 1.2 register, and the release 1.1 name that it takes
RULES = [
    (r"u_carrier\.u_estimate\.g_entry\[(\d+)\]\.value_word\[(\d+)\]",
     lambda m: f"u_carrier.u_estimate.table_entry[{m[1]}][{int(m[2])}]"),
    (r"u_carrier\.u_estimate\.g_entry\[(\d+)\]\.inverse_word\[(\d+)\]",
     lambda m: f"u_carrier.u_estimate.table_entry[{m[1]}][{int(m[2]) + 32}]"),
    (r"u_volterra\.u_weights\.g_pending_slot\[(\d+)\]\.g_pending_word\[(\d+)\]\.word\[(\d+)\]",
     lambda m: f"u_volterra.u_weights.pending[{m[1]}][{(int(m[2]) - 1) * 16 + int(m[3])}]"),
    (r"u_rls\.u_copy\.g_fifo\[(\d+)\]\.reference_value\[(\d+)\]", lambda m: f"u_rls.u_copy.fifo_reference[{m[1]}][{m[2]}]"),
    (r"u_rls\.u_copy\.g_fifo\[(\d+)\]\.index_value\[(\d+)\]", lambda m: f"u_rls.u_copy.fifo_index[{m[1]}][{m[2]}]"),
    (r"u_rls\.u_copy\.g_fifo\[(\d+)\]\.count_value\[(\d+)\]", lambda m: f"u_rls.u_copy.fifo_count_value[{m[1]}][{m[2]}]"),
    (r"u_rls\.u_copy\.g_fifo\[(\d+)\]\.slot_value\[(\d+)\]", lambda m: f"u_rls.u_copy.fifo_slot[{m[1]}][{m[2]}]"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    counts = []
    for pattern, name in RULES:
        # Only register instances, whose escaped names end in the cell type that synthesis appends
        found = re.compile(r"\\" + pattern + r"(\$_\w+_ )")
        text, count = found.subn(lambda m: "\\" + name(m) + m[m.lastindex], text)
        counts.append(count)
    if not all(counts):
        sys.exit(f"pair-names: a rule renamed nothing ({counts}); the gated arrays changed")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"pair-names: renamed {sum(counts)} registers ({' '.join(str(count) for count in counts)})")


if __name__ == "__main__":
    main()
