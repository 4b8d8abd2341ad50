#!/usr/bin/env python3
"""Load-enable duty of flop banks and register file ports on a testbench case"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys

HEADER = ["bank", "flops", "clock", "enable", "decision"]
DUT = "naiad_rx_tb.dut"


def read_banks(paths):
    banks = []
    for path in paths:
        with open(path) as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
        if not rows or [cell.strip() for cell in rows[0]] != HEADER:
            sys.exit(f"duty: {path}: the header must be {' '.join(HEADER)}")
        for number, row in enumerate(rows[1:], start=2):
            if not row or row[0].startswith("#"):
                continue
            if len(row) != len(HEADER):
                sys.exit(f"duty: {path}:{number}: {len(row)} columns, {len(HEADER)} expected")
            bank = dict(zip(HEADER, (cell.strip() for cell in row)))
            if bank["clock"] != "pclk" and not bank["clock"]:
                sys.exit(f"duty: {path}:{number}: no clock")
            bank["flops"] = int(bank["flops"])
            bank["source"] = f"{os.path.basename(path)}:{number}"
            banks.append(bank)
    return banks


def hierarchical(expression):
    # Lead every name that starts with a unit instance into the testbench's design
    return re.sub(r"(?<![\w.$'])(u_\w+)", DUT + r".\1", expression)


def write_probe(banks, path):
    lines = ["// generated-by: lp/duty.py", "module lp_duty_probe;", "  longint clk_cycles = 0;", "  longint pclk_cycles = 0;"]
    lines.append(f"  longint high [{len(banks)}];")
    lines.append("  initial for (int index = 0; index < %d; index++) high[index] = 0;" % len(banks))
    lines.append(f"  always @(posedge {DUT}.clk) begin")
    lines.append("    clk_cycles <= clk_cycles + 1;")
    for index, bank in enumerate(banks):
        if bank["clock"] != "pclk":
            lines.append(f"    if (({hierarchical(bank['enable'])}) === 1'b1) high[{index}] <= high[{index}] + 1;")
    lines.append("  end")
    lines.append(f"  always @(posedge {DUT}.pclk) begin")
    lines.append("    pclk_cycles <= pclk_cycles + 1;")
    for index, bank in enumerate(banks):
        if bank["clock"] == "pclk":
            lines.append(f"    if (({hierarchical(bank['enable'])}) === 1'b1) high[{index}] <= high[{index}] + 1;")
    lines.append("  end")
    lines.append("  final begin")
    lines.append('    $display("duty-cycles clk %0d pclk %0d", clk_cycles, pclk_cycles);')
    lines.append(f"    for (int index = 0; index < {len(banks)}; index++) $display(\"duty-count %0d %0d\", index, high[index]);")
    lines.append("  end")
    lines.append("endmodule")
    lines.append("bind naiad_rx_tb lp_duty_probe u_lp_duty_probe ();")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("banks", nargs="+", help="bank lists (TSV: bank flops clock enable decision)")
    parser.add_argument("--source", required=True, help="patched source copy with design.json (e.g. the ECO's build/.../source)")
    parser.add_argument("--build", required=True, help="folder for the simulation build")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="TSV of the results")
    args = parser.parse_args()

    banks = read_banks(args.banks)
    os.makedirs(args.build, exist_ok=True)
    with open(os.path.join(args.source, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    probe = os.path.join(os.path.abspath(args.build), "lp_duty_probe.sv")
    write_probe(banks, probe)

    # Register file and cell models
    models = [os.path.join(args.source, "sim", "macros", name) for name in ("fakeregfile_128x64.v", "fakeregfile_64x64.v")]
    cells = os.path.join(args.source, "sim", "cells")
    models += sorted(os.path.join(cells, name) for name in os.listdir(cells) if name.endswith(".v"))
    defines = [f"-D{key}={value}" for key, value in (bench.get("defines") or {}).items()]
    includes = sorted({"-I" + os.path.dirname(path) for path in design["files"] + bench["files"]})
    obj = os.path.join(os.path.abspath(args.build), "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", bench["top"],
               "--Mdir", obj, "-o", "bench", "-j", str(args.threads), *defines, *includes, *models, *design["files"],
               *bench["files"], probe]
    print("duty: building the bench with the probe", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"duty: the bench does not build\n{result.stdout[-4000:]}{result.stderr[-4000:]}")
    print(f"duty: running +case={args.case}", flush=True)
    result = subprocess.run([os.path.join(obj, "bench"), f"+case={args.case}", "+period_ns=1.25"], capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "BENCH PASS" not in output:
        sys.exit(f"duty: the bench did not pass\n{output[-4000:]}")

    # Shares of cycles on each bank's own clock domain
    cycles = re.search(r"duty-cycles clk (\d+) pclk (\d+)", output)
    counts = {int(index): int(count) for index, count in re.findall(r"duty-count (\d+) (\d+)", output)}
    if not cycles or len(counts) != len(banks):
        sys.exit("duty: the probe's counts are missing from the run's output")
    clk_cycles, pclk_cycles = int(cycles.group(1)), int(cycles.group(2))
    print(f"duty: {clk_cycles} clk cycles, {pclk_cycles} pclk cycles")
    rows = []
    for index, bank in enumerate(banks):
        total = pclk_cycles if bank["clock"] == "pclk" else clk_cycles
        duty = counts[index] / total
        rows.append((bank["bank"], bank["flops"], bank["clock"], f"{duty:.4f}", bank["decision"]))
        print(f"duty: {bank['bank']:50s} {bank['flops']:5d} {bank['clock']:24s} {100 * duty:6.2f}%  {bank['decision']}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"# generated-by: lp/duty.py, +case={args.case}, {clk_cycles} clk and {pclk_cycles} pclk cycles\n")
            handle.write("bank\tflops\tclock\tduty\tdecision\n")
            handle.writelines("\t".join(str(cell) for cell in row) + "\n" for row in rows)


if __name__ == "__main__":
    main()
