#!/usr/bin/env python3
"""Check that a changed DEF differs from its base in signal wiring alone.

A metal-only change keeps every base layer: each component with its master, place, orientation and status, the
pins, the power grid, rows, tracks, blockages and outline. This compares every part of the two DEFs but the signal
nets statement by statement, and the signal nets by their connections and their wiring, and prints what differs.
It fails on any difference outside the signal nets, and on a DEF that it cannot read in full.
"""

import argparse
import re
import sys


NAMED = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")


def statements(lines, named=True):
    """Split a section's lines into statements, each from '- name' to its closing ';'.

    A section of named statements gives them by name; any other (blockages, vias, groups) keeps them in order,
    under their place in it."""
    result = {}
    order = []
    current = []
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if not current and not text.startswith("- "):
            raise ValueError(f"line outside a statement: {text[:80]}")
        current.append(text)
        if text.endswith(";"):
            name = current[0].split()[1] if named else len(order)
            if name in result:
                raise ValueError(f"statement {name} twice")
            result[name] = " ".join(current)
            order.append(name)
            current = []
    if current:
        raise ValueError(f"statement {current[0][:80]} has no end")
    return result


def read_def(path):
    """Return the header lines, and each section's statements by name."""
    header = []
    sections = {}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if section is None:
                match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|VIAS|NONDEFAULTRULES|GROUPS|REGIONS)\s+(\d+)\s*;", text)
                if match:
                    section = match.group(1)
                    count = int(match.group(2))
                    body = []
                    continue
                header.append(text)
            elif text.strip() == f"END {section}":
                parsed = statements(body, section in NAMED)
                if len(parsed) != count:
                    raise ValueError(f"{section} announces {count} statements and holds {len(parsed)}")
                sections[section] = parsed
                section = None
            else:
                body.append(text)
    if section is not None:
        raise ValueError(f"section {section} has no end")
    if "NETS" not in sections or "COMPONENTS" not in sections:
        raise ValueError("no NETS or COMPONENTS section")
    return header, sections


def connections(statement):
    """The '( inst pin )' pairs of a net statement, before its wiring."""
    head = statement.split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the routed DEF before the change")
    parser.add_argument("changed", help="the DEF after the change")
    args = parser.parse_args()
    try:
        base_header, base = read_def(args.base)
        changed_header, changed = read_def(args.changed)
    except (OSError, ValueError) as error:
        print(f"metal-only: FAIL, cannot read the DEFs: {error}")
        return 1

    failures = []
    if base_header != changed_header:
        differ = [line for line in changed_header if line not in base_header]
        failures.append(f"the header differs: {differ[:3]}")
    for section in sorted(set(base) | set(changed)):
        if section == "NETS":
            continue
        old = base.get(section, {})
        new = changed.get(section, {})
        added = sorted(set(new) - set(old))
        removed = sorted(set(old) - set(new))
        altered = sorted(name for name in set(old) & set(new) if old[name] != new[name])
        if added or removed or altered:
            failures.append(f"{section}: {len(added)} added {added[:3]}, {len(removed)} removed {removed[:3]}, "
                            f"{len(altered)} changed {altered[:3]}")
        else:
            print(f"metal-only: {section} equal, {len(old)} statements")

    old_nets = base["NETS"]
    new_nets = changed["NETS"]
    added = sorted(set(new_nets) - set(old_nets))
    removed = sorted(set(old_nets) - set(new_nets))
    rewired = sorted(name for name in set(old_nets) & set(new_nets)
                     if connections(old_nets[name]) != connections(new_nets[name]))
    rerouted = sorted(name for name in set(old_nets) & set(new_nets)
                      if name not in rewired and old_nets[name] != new_nets[name])
    print(f"metal-only: nets added {len(added)} {added}, removed {len(removed)} {removed}")
    print(f"metal-only: nets with new connections {len(rewired)} {rewired}")
    print(f"metal-only: nets with new wiring alone {len(rerouted)} {rerouted[:20]}")
    print(f"metal-only: nets unchanged {len(old_nets) - len(removed) - len(rewired) - len(rerouted)} of {len(old_nets)}")
    if failures:
        for failure in failures:
            print(f"metal-only: FAIL, {failure}")
        return 1
    print("metal-only: PASS, the change lies in the signal nets alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
