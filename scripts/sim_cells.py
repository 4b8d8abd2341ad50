# Gate-level cell models

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b")
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--own", nargs="*", default=[], type=pathlib.Path)
    parser.add_argument("--clock-to-output-ns", type=float, default=0.01)
    return parser.parse_args()


def own_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


def model_files(kit_dir):
    files = sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        sys.exit(f"sim_cells: no models in {kit_dir}")
    return files


def main():
    arguments = parse_arguments()
    skipped = own_modules(arguments.own)
    delay = arguments.clock_to_output_ns
    written = 0
    dropped = set()
    lines_out = []

    for path in model_files(arguments.kit_dir):
        text = path.read_text().splitlines()
        # Write each RVT model again under its LVT and SLVT names, since the kit has RVT models only
        for suffix in ("R", "L", "SL"):
            skipping = False
            for line in text:
                match = MODULE.match(line)
                if match:
                    name = f"{match.group(1)}_ASAP7_75t_{suffix}"
                    # Leave out the cells that the project models itself
                    skipping = name in skipped
                    if skipping:
                        dropped.add(name)
                        continue
                    written += 1
                    line = line.replace(f"{match.group(1)}_ASAP7_75t_R", name, 1)
                if skipping:
                    if line.startswith("endmodule"):
                        skipping = False
                    continue

                # Delay every flop output, so that a flop behind a clock gate or buffer never takes its neighbour's new value in the same time step
                output = FLOP_OUTPUT.match(line)
                if output:
                    line = f"{output.group(1)}buf #({delay}) ({output.group(2)}, {output.group(3)});"
                lines_out.append(line)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines_out) + "\n")
    print(f"sim_cells: {written} cell models in {arguments.output}, {len(dropped)} left to the project's own models")


if __name__ == "__main__":
    main()
