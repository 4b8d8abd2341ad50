#!/usr/bin/env python3
"""Register file clock gates of a routed block"""

import argparse
import re
import sys

PORT_GATES = {"rclk": "u_read_gate", "wclk": "u_write_gate"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters, nets = {}, {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if ";" not in words:
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    masters[unescape(statement[1])] = statement[2]
                else:
                    text = " ".join(statement)
                    text = text.split(" + ")[0]
                    pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
                    nets[unescape(statement[1])] = pins
            statement = []
    if not masters or not nets:
        sys.exit(f"macro-gate-check: FAIL, no components or nets read from {path}")
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    def driver(net, outputs):
        found = [(instance, pin) for instance, pin in nets.get(net, []) if pin in outputs]
        return found[0] if len(found) == 1 else None

    macros = sorted(name for name, master in masters.items() if master.startswith("fakeregfile"))
    if not macros:
        sys.exit("macro-gate-check: FAIL, the layout holds no register file")
    print(f"macro-gate-check: {len(macros)} register files in {args.def_file}", flush=True)
    failures = 0
    for macro in macros:
        wrapper = macro.split(".g_")[0]
        for port, gate_name in PORT_GATES.items():
            problem = None
            pin_net = net_of.get((macro, port))
            leaf = driver(pin_net, {"Y"}) if pin_net else None
            if leaf is None or not masters[leaf[0]].startswith("BUF"):
                problem = f"the pin is not driven by a buffer ({pin_net})"
            elif len(nets[pin_net]) != 2:
                problem = f"the buffer {leaf[0]} drives {len(nets[pin_net]) - 1} pins"
            else:
                gated = net_of.get((leaf[0], "A"))
                gate = driver(gated, {"GCLK"}) if gated else None
                expected = f"{wrapper}.{gate_name}.u_icg"
                if gate is None or not masters[gate[0]].startswith("ICG"):
                    problem = f"the buffer {leaf[0]} is not below a clock gate"
                elif gate[0] != expected:
                    problem = f"the buffer {leaf[0]} is below {gate[0]}, not {expected}"
                elif len(nets[gated]) != 2:
                    problem = f"the gate {gate[0]} drives {len(nets[gated]) - 1} pins"
                else:
                    clock = net_of.get((gate[0], "CLK"))
                    parent = driver(clock, {"Y"}) if clock else None
                    enable = net_of.get((gate[0], "ENA"))
                    test = net_of.get((gate[0], "SE"))
                    if parent is None or not masters[parent[0]].startswith("BUF"):
                        problem = f"the gate {gate[0]} is not fed by a buffer of the tree ({clock})"
                    elif enable is None or driver(enable, {"Y", "QN", "Q", "CON", "SN"}) is None:
                        problem = f"the gate {gate[0]} has no driven enable ({enable})"
                    elif test is None:
                        problem = f"the gate {gate[0]} has no test enable"
                    else:
                        print(f"macro-gate-check: {macro}/{port}: {leaf[0]} ({masters[leaf[0]]}) below {gate[0]} "
                              f"({masters[gate[0]]}) from {parent[0]}")
            if problem:
                failures += 1
                print(f"macro-gate-check: {macro}/{port}: {problem}")
    checked = 2 * len(macros)
    if failures:
        print(f"macro-gate-check: FAIL, {failures} of {checked} register file clock pins")
        sys.exit(1)
    print(f"macro-gate-check: PASS, {checked} register file clock pins, each driven by its buffer below its own gate")


if __name__ == "__main__":
    main()
