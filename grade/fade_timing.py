#!/usr/bin/env python3
"""Timing of the fade case's STATUS clear against the last limited update"""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

DUT = "naiad_rx_tb.dut"
REGISTERS = DUT + ".u_apb.u_registers"
PROBE = f"""// generated-by: grade/fade_timing.py
module fade_timing_probe;
  always @(posedge {DUT}.clk) begin
    if ({REGISTERS}.status_clear[4] === 1'b1 || {REGISTERS}.status_event[4] === 1'b1) begin
      $display("fade-probe: clk cycle %0d at %0.3f ns: RLS_LIMITED clear %0d event %0d, stimulus line %0d",
               naiad_rx_tb.clk_cycle, $realtime, {REGISTERS}.status_clear[4], {REGISTERS}.status_event[4],
               naiad_rx_tb.current_line);
    end
  end
endmodule
bind naiad_rx_tb fade_timing_probe u_fade_timing_probe ();
"""
PROBE_LINE = re.compile(r"fade-probe: clk cycle (\d+) at \S+ ns: RLS_LIMITED clear (\d) event (\d)")


def build_bench(source, build, cases, threads):
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    probe = os.path.join(build, "fade_timing_probe.sv")
    with open(probe, "w") as handle:
        handle.write(PROBE)

    # Register file and cell models, then the bench with its cases read from the candidates' folder
    models = [os.path.join(source, "sim", "macros", name) for name in ("fakeregfile_128x64.v", "fakeregfile_64x64.v")]
    cells = os.path.join(source, "sim", "cells")
    models += sorted(os.path.join(cells, name) for name in os.listdir(cells) if name.endswith(".v"))
    includes = sorted({"-I" + os.path.dirname(path) for path in design["files"] + bench["files"]})
    obj = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"], "--Mdir", obj,
               "-o", "bench", "-j", str(threads), f"-DNAIAD_CASES={cases}", *includes, *models, *design["files"],
               *bench["files"], probe]
    print("fade-timing: building the bench with the probe", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"fade-timing: the bench does not build\n{result.stdout[-4000:]}{result.stderr[-4000:]}")
    return os.path.join(obj, "bench")


def generate(source, cases, delay, sample):
    # Set the two figures in the copy's generator and write the case under a name of its own
    name = f"fade_delay{delay}_sample{sample}"
    code = (f"import sys; sys.argv = ['generate_cases']; sys.path.insert(0, {os.path.join(source, 'model')!r}); "
            f"import generate_cases as cases; cases.CLEAR_DELAY = {delay}; cases.CLEAR_SAMPLE = {sample}; "
            f"run = cases.case_fade(cases.package_kernels()); run.case.name = {name!r}; "
            f"run.case.write_files({cases!r}, cases.GENERATOR)")
    result = subprocess.run([sys.executable, "-c", code], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"fade-timing: the generator refused delay {delay} sample {sample}\n{result.stderr[-2000:]}")
    return name


def measure(bench, source, cases, period, delay, sample):
    name = generate(source, cases, delay, sample)
    result = subprocess.run([bench, "+verilator+seed+1", f"+case={name}", f"+period_ns={period}"],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    verdict = "BENCH PASS" if "BENCH PASS" in output else "BENCH FAIL"
    probes = [(int(cycle), clear == "1", event == "1") for cycle, clear, event in PROBE_LINE.findall(output)]
    events = [cycle for cycle, _, event in probes if event]
    clears = [cycle for cycle, clear, _ in probes if clear]
    if not events or not clears:
        sys.exit(f"fade-timing: delay {delay} sample {sample}: the probe saw no limited update or no clear\n"
                 f"{output[-2000:]}")
    return delay, sample, events[-1], clears[-1], verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the grade's patched copy")
    parser.add_argument("--build", required=True, help="folder for the bench and the candidate cases")
    parser.add_argument("--period", type=float, help="clk period in ns (default: the copy's design description)")
    parser.add_argument("--delays", help="CLEAR_DELAY values to try, comma-separated (default: the generator's)")
    parser.add_argument("--samples", help="CLEAR_SAMPLE values to try, comma-separated (default: the generator's)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    source = os.path.realpath(args.source)
    build = os.path.realpath(args.build)
    cases = os.path.join(build, "cases")
    os.makedirs(cases, exist_ok=True)

    # Figures and period as the copy states them
    sys.path.insert(0, os.path.join(source, "model"))
    import generate_cases
    delays = [int(value) for value in args.delays.split(",")] if args.delays else [generate_cases.CLEAR_DELAY]
    samples = [int(value) for value in args.samples.split(",")] if args.samples else [generate_cases.CLEAR_SAMPLE]
    period = args.period
    if period is None:
        with open(os.path.join(source, "design.json")) as handle:
            period = next(clock["period_ns"] for clock in json.load(handle)["clocks"] if clock["port"] == "clk")
    print(f"fade-timing: clk at {period} ns, generator figures CLEAR_DELAY {generate_cases.CLEAR_DELAY} "
          f"CLEAR_SAMPLE {generate_cases.CLEAR_SAMPLE}", flush=True)

    # Run every candidate and report the clear's cycle against the last limited update's
    bench = build_bench(source, build, cases, args.threads)
    candidates = [(delay, sample) for delay in delays for sample in samples]
    met = []
    with ThreadPoolExecutor(args.threads) as pool:
        results = pool.map(lambda pair: measure(bench, source, cases, period, *pair), candidates)
        for delay, sample, event, clear, verdict in results:
            print(f"fade-timing: delay {delay:3d} sample {sample:4d}: last limited update at clk cycle {event}, "
                  f"timed clear at {clear}, clear - update {clear - event:+d}, {verdict}", flush=True)
            if clear == event and verdict == "BENCH PASS":
                met.append((delay, sample))
    if not met:
        sys.exit(f"fade-timing: no candidate meets the last limited update in one cycle at {period} ns")
    print("fade-timing: met in one cycle by " + ", ".join(f"delay {delay} sample {sample}" for delay, sample in met))


if __name__ == "__main__":
    main()
